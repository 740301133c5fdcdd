R6: the partition of the final RTL, routed and signed off
=========================================================

Command ``make route-chan`` (through ``make place-chan``) with 8 threads, on the RTL and flow of
commit be14bec: the link-start fixes (M-5, M-6), the loop budget of R5 and the back end of R4 with
its repairs at global route. Only the comments of ``global_route.tcl`` changed between its stage's
run and that commit, so make will run that stage and the ones after it again. Then ``signoff run
signoff/d2d_chan.toml -j 6 --record`` on the layout. Outcome: SIGNOFF FAIL, 26 checks passed,
``electrical`` and ``ir`` failed. Report excerpts: ``r6_chan_route/``.

Synthesis gave 55,449 cells; placement 54,695 with +29.1 ps on placement parasitics and -1.6 ps on
global-route parasitics, loop 154.0 and 136.0 ps; no SLVT cell. The clock tree put ``clk_link`` at
186.2 to 249.6 ps inside the partition with 63.5 ps of skew (SS, late derate, 38.9 ps of it from
the SDC's port driver). Global routing ended with no overflow; the macros' channels are 61 to 74%
used on average and full at their pin edges. The detailed router took 57 minutes at 19.2 GB and
ended with no violation; its first start was killed for memory while other runs shared the
machine. The final layout has 58,554 cells and 9,364 um2 with the macros (52%).

Tool lines
----------

``r6_chan_route/signoff_summary.txt``::

  FAIL  electrical   11 of 13 items passed, 245 s
          fail slew/func/FF: 12 pins over; worst u_lane_steer/_2651_/B 0.3246 ns (at most 0.32), u_lane_steer/_2881_/B 0.3243 ns (at most 0.32)
          fail slew/shift/FF: 12 pins over; worst u_lane_steer/_2651_/B 0.3246 ns (at most 0.32), u_lane_steer/_2881_/B 0.3243 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 246 s
  FAIL  ir           0 of 2 items passed, 781 s
          fail drop/VDD: 1.641 % (at most 1), 11.5 mV at u_replay_buf/u_ram0 (33.556, 32.304)
          fail drop/VSS: 1.392 % (at most 1), 9.74 mV at u_replay_buf/u_ram1 (70.222, 32.304)
  SIGNOFF FAIL d2d_chan (not signed off): 26 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``r6_chan_route/slack_and_hold.txt``::

  stage 6_final, mode func
  setup SS worst 5.4 ps total 0.0 ps failing endpoints 0
  hold SS worst 9.1 ps total 0.0 ps failing endpoints 0
  hold TT worst 3.9 ps total 0.0 ps failing endpoints 0
  hold FF worst -0.5 ps total -0.5 ps failing endpoints 1

``r6_chan_route/replay_loop.txt``::

  replay loop worst setup slack 138.6 ps (revision A needs 120 ps)

Diagnosis
---------

On the flow's own extraction the worst setup slack at SS is +5.4 ps, the loop keeps 138.6 ps,
and hold is met at SS and TT but 0.5 ps short at FF on one scan input. Sign-off passes setup and
hold in both modes at every corner (setup +5.4 ps, hold +0.8 ps), and clocks, crossings,
equivalence, the RTL comparison, gate-level simulation, routing, DRC, LVS, coverage and mutants.
``electrical`` fails on twelve pins of ``d2d_lane_steer``, up to 4.6 ps over Liberty's 320 ps slew
at FF, which sign-off reads exactly as the flow does. ``ir`` fails with 1.641% on VDD and 1.392%
on VSS against the partition's 1%, worst at ``u_replay_buf/u_ram0`` and ``u_ram1``: the macros
draw their supply from the M5/M6 straps over the macro row, which are no denser there than over
the logic (``6_final.png``). Antenna is not applicable (the technology LEF has no antenna rules).
Both failures were rows of ``signoff/pending``.

Fix that followed
-----------------

The slew misses are repaired on the routed layout by the scripted stage ``6_2_fix``
(``flow/d2d_chan/fix.tcl``), followed by extraction and reports again in ``6_3_final``. Its trials
ran the script directly on a copy of R6's ``6_final.odb`` (``CHAN_BUILD=build/lead_fix``). The
first, with setup and hold repair as well, stopped in the router with DRT-1231 on
``u_bond_mon/g_bond[39].count_q[2]/SE`` (a branch of the ``scan_en`` tree, ``net5857``), a pin of
a cell that no repair touched and no new cell abutted. Removing the wires of every net within
1 um of a changed cell did not help, so the last trial (commit f3126f6 less a quoting fault)
repairs slew only (3 buffers on 2 nets), pads new cells by two sites, and after DRT-1231 removes
the named net's wires and starts the router again. The second start passed that pin but stayed at
112 violations through 64 optimization passes, and the stage then stopped writing its marker file
(``$report_dir`` was passed unexpanded to ``tee``; fixed since). None of the trials gave a clean
layout.

Run R7 (r7_chan_route.rst) then laid M5 straps every 1.08 um over the replay macros
(``pdn.tcl``), took a 20% slew margin at the global-route repair (``global_route.tcl``), and made
the fix stage swap buffers on hold paths (``fix.tcl``).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, with 5% derates, the replay macros'
10% derate and 27 ps of setup uncertainty, on the flow's extraction with the clock tree built;
hold is at FF. DRC is the detailed router's count of violations. Sign-off figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - WNS (ps)
     - +5.4
     - +18.5
   * - TNS (ns)
     - 0
     - 0
   * - hold at FF, flow (ps)
     - -0.5
     - +4.4
   * - hold, sign-off (ps)
     - +0.8
     - +4.4
   * - replay loop slack (ps)
     - 138.6
     - 149.4
   * - slew pins over 320 ps at FF
     - 12, up to 324.6 ps
     - 0
   * - IR drop VDD / VSS
     - 1.641% / 1.392%
     - 0.511% / 0.647%
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells
     - 58,554
     - 58,487
   * - cell area (um2)
     - 9,364 with macros
     - 8,345.7 (sign-off, cells)
   * - sign-off
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 28 passed
