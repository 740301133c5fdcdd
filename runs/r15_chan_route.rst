R15: the partition with the fabric's control inputs repaired to a tighter budget
================================================================================

R15 is the partition on the RTL of 29a8d4b (the void slots and the RETRAIN mend, as R14) with the
flow of 94a8d2b, whose setup repair holds ``fab_tx_valid`` and ``fab_rx_ready`` to a budget 50 ps
tighter than the SDC's (``control_input_margin``, ``flow/d2d_chan/common.tcl``; Constraints,
section Partition budgets). Hold repair, the flow's reports and sign-off read the SDC's own 500 ps.

Why. The top on R14 (T21) missed setup at SS on these pins in its flow's final report: -2.3 ps from
``fab_tx_valid[3]`` into P3, -1.8 ps from ``fab_tx_valid[0]`` and -0.9 ps from ``fab_rx_ready[0]``
into P0 (`t21_top_route.rst <t21_top_route.rst>`__). The top's ECO mends hold and slew, not setup
on the views. R14 had passed the partition alone on the SDC's budget, and the top reads these pins
well below the partition alone: run T16's boundary trace read 37.8 ps from ``fab_tx_valid`` with
the partition alone and 2.1 ps on the flat layout (``t16_top_route/boundary_trace.txt``).

The machine had been replaced, and the build folder was empty. The steps of ``make signoff`` ran in
the script's order from a script outside the repository (``route-chan`` from 04:46 UTC on
2027-01-01, then ``signoff-chan``, ``eco`` and ``top-final`` side by side), with one addition:
a timing-only sign-off of the top as soon as ``top-final`` ended. The top's steps are recorded in
`t22_top_route.rst <t22_top_route.rst>`__.

The build
---------

``make signoff-step-route-chan`` passed in 3,819 s (04:46 to 05:50 UTC, eight threads). Synthesis
had run in the same build folder minutes before on the same inputs (its stamp matched), so the step
started at the scan swap.

- The global route's congestion table, read before its repair, is line for line R14's
  (``r15_chan_route/congestion.txt``): no overflow, 29.3% of the resources used.
- The global route's setup repair (15 ps margin, with the tighter budget) resized 98 cells, 61 of
  them to SLVT, against 790 endpoints; its hold repair added 133 buffers
  (``build/d2d_chan/logs/5_2_global_route.log``).
- Detailed route: 1,530 s, 0 markers. The stage ``5_4_clock_far`` found the one far sink of R14
  (``scan_lockup_16/CLK``, 82.0 um from its leaf buffer) and routed its buffer in four iterations
  (51, 16, 16, 0 markers).
- The fix stage swapped 1 cell for hold and none to SLVT; the flow's final report: 59,943 cells,
  setup +19.0 ps at SS (``r15_chan_route/final_report.txt``). Sign-off's routing check of the routed
  stages passed.

The control inputs on the final stage with the flow's extraction
(``r15_chan_route/control_inputs.txt``, ``scripts/control_inputs.tcl`` of de67892): setup at SS
+79.7 ps from ``fab_tx_valid`` and +73.5 ps from ``fab_rx_ready`` against the SDC's 500 ps; hold at
FF +9.9 and +8.9 ps against its 40 ps guard. R14's were not read with this script.

Sign-off
--------

``make signoff-step-signoff-chan`` (05:50 to 06:08 UTC, 1,075 s): ``d2d_chan`` **SIGNOFF PASS**, 28
checks, ``lock`` compared (``r15_chan_route/signoff_summary.txt``): setup +18.95 ps at SS, hold
+4.1 ps at FF, clock slew at most 47.9 ps at TT, static drop 0.511% on VDD and 0.582% on VSS, power
71.09 mW, 56,263 cells at synthesis, lines 96.3% and branches 95.9%, mutants 100% and 100% of
control. ``--record`` rewrote ``runs/signoff.csv``.

``r15_chan_route/d2d_chan_final.png`` is the flow's picture of the final stage
(``build/d2d_chan/reports/6_3_final.png``).

Revision B on R15
-----------------

``make signoff-step-eco`` passed in 2,432 s (05:50 to 06:30 UTC, eight threads, beside
``signoff-chan`` and the top's flow) on R15's ``6_3_final``: the patch of 4b3db54 added 133 cells,
removed the same 3 as on R14 (``u_retry/_945_``, ``u_ring_seg/_5647_`` and its buffer) and moved
none; the detailed route ended with 0 markers after seven iterations (16,470, 1,681, 803, 28, 1, 1,
0). The ECO's estimate of the replay loop read 152.6 ps before the patch and 12.3 ps after; the
extraction and 25 SLVT swaps took setup at SS from -20.2 to +16.4 ps, hold at FF 3.6 ps before and
after (``r15_chan_route/eco_b.txt``). Sign-off's routing check of the ECO's stages passed.

``make signoff-step-signoff-chan-b`` (06:30 to 06:49 UTC, 1,121 s): ``d2d_chan_b`` **SIGNOFF PASS**,
29 checks, ``lock`` and ``frozen`` compared (``r15_chan_route/signoff_summary_b.txt``): setup
+16.4 ps at SS, hold +4.4 ps at FF, clock slew at most 48.2 ps, power 71.09 mW, 60,073 cells in the
final layout. The frozen exceptions of d24e169 matched the ECO's three removals.
