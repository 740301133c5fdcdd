T7: the top with its chains turned round
========================================

Command ``make TOP_DIR=$PWD/build/t7_top TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds abstract-chan final-top`` with 4 threads, on commit
9e5689c: T6's flow, and the RTL whose scan chains enter the last partition and leave from P0.
Then ``signoff run signoff/d2d_top.toml -D top_build=build/t7_top --record -j 6``, with
``signoff/pending`` as it stood before this run's rows were written. Outcome: SIGNOFF FAIL with 24
checks passed; open on ``phy_tx_lane`` hold at FF and one pin's capacitance. Report excerpts:
``t7_top_route/``.

Placement gave 11,505 logic cells, 6,815 port buffers, 232 repair cells and 7,972 taps, and
+82.3 ps in ``func`` and +574.3 ps in ``shift`` at SS (``placed_slack.txt``, ``make
placed-slack``; T6's placement read -322.6 ps in ``shift``). The router ended with no violation.
The partitions' ``clk_link`` pins are reached at 358.6 to 411.6 ps at SS and 212.0 to 306.5 ps at
FF, and the top's seven ``clk_link`` registers at a mean of 577.4 ps at SS
(``clock_arrival.txt``).

Tool lines
----------

``t7_top_route/final_slack.txt``, hold at FF::

  Group                                  Slack
  --------------------------------------------
  clk_link                              -10.39
  clk_ring                                4.15

``t7_top_route/signoff_summary.txt``::

  OPEN  electrical   7 of 13 items passed, 183 s
          fail capacitance/func/SS: 1 pins over; worst input3397/Y 194.1 fF (at most 184.3) [open: 15 pins up to 372.9 ps slew against 320 ps at SS after routing, on nets of the error log's scan and output paths (run T4)]
  SIGNOFF FAIL d2d_top (not signed off): 24 passed; failed: crossings, drc; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``t7_top_route/signoff_rows.txt``::

  OPEN  slack        34 of 36 items passed, 49 s
          fail output_hold/func/FF: -0.010397 ns (at least 0), gen_chan[0].u_chan/phy_tx_lane[251] to phy_tx_lane[251]; 268 of 3408 endpoints miss, by 1.349 ns in all [open: at FF, 268 phy_tx_lane outputs miss hold by up to 10.4 ps (run T7): the port budgets count from the top's clk_link registers, ba

``t7_top_route/clock_arrival.txt``::

  FF clk_link  partition pins, late: 212.0 226.9 262.3 276.6 283.9 306.5

Diagnosis
---------

On the flow's extraction setup is +13.3 ps at SS (``fab_tx_valid[0]`` into P0) and hold -10.4 ps
(``clk_link``) and +4.2 ps (``clk_ring``) at FF (``final_slack.txt``). Sign-off passes setup in
both modes at every corner, ``scan_out`` in ``shift`` included, and DRC (the deck on 303 of the
die's 1,515 windows), LVS, equiv, rtl, gatesim, bench, coverage, mutants, IR (0.347% on VDD,
0.348% on VSS at ``clk_link_spine_1``), routing, clocks, constrained, sdc and exceptions;
crossings and DRC failed only on their pending rows, which held nothing that failed and were
removed. Hold misses at FF by 10.4 ps on 268 ``phy_tx_lane`` outputs: the port budgets count from
the top's registers, and at FF the near partitions' taps, which carry the most delay cells, arrive
up to 94 ps before the far one. Capacitance misses on one pin, ``scan_in[14]``'s input buffer
driving the 850 um leg to the last partition (194.1 fF against 184.3 fF). With the rows
rewritten, ``--only lock,crossings,slack,electrical`` ends with those two open and crossings
passing (``signoff_rows.txt``). ``make check-scan-flush-top``, ``check-ir-sum`` (0.858% and 0.995%
against 3%) and ``check-floorplan-figures`` pass on T7 with R7's partition; ``check-flat-timing``
fails on insertion (620.6 ps), ``clk_ring`` skew (168.7 ps) and hold into the far partition at FF
(-22.1 ps) (doc/checks.rst, Run record on the routed levels).

Between this run's sign-off and its records, a ``make final-top-b`` in ``build/t7_top`` ran the
stages again from the clock tree, since ``cts.tcl`` and ``route.tcl`` had been checked out anew;
their content was that of the run, and the new ``final.def`` equals the one that sign-off had
exported, line for line. The GDS written then lacked the partitions' cells (no
``TOP_CHAN_GDS``) and was written again with them.

Fix that followed
-----------------

Run T8 (t8_top_route.rst), on the flow of commit ad8443f: ``repair.tcl`` holds the
``phy_tx_lane`` outputs 25 ps below the SDC's minimum output delay, and the global-route repair
takes a 20% capacitance margin.

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, on the flow's extraction with the
clock tree built; hold is at FF. Sign-off figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - WNS (ps)
     - +13.3
     - +24.3
   * - TNS (ns)
     - 0
     - 0
   * - hold, flow (ps)
     - -10.4 (``clk_link``), +4.2 (``clk_ring``)
     - +11.0 (``clk_link``), +4.9 (``clk_ring``)
   * - ``phy_tx_lane`` hold at FF, sign-off
     - 268 outputs, up to -10.4 ps
     - passes
   * - ``input3397/Y`` capacitance (fF, limit 184.3)
     - 194.1
     - passes
   * - hold buffers
     - 3,594
     - 3,924
   * - IR drop VDD / VSS
     - 0.347% / 0.348%
     - 0.338% / 0.339%
   * - flat check: insertion, ``clk_ring`` skew, hold into the far partition
     - 620.6 ps, 168.7 ps, -22.1 ps
     - 609.0 ps, 166.3 ps, -17.2 ps
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells
     - 26,524 placed (and 6 partitions)
     - 26,524 placed (and 6 partitions)
   * - sign-off
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 28 passed
