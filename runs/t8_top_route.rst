T8: the top with the PHY outputs' hold and one capacitance margin
=================================================================

Command ``make TOP_DIR=$PWD/build/t8_top TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds -o .../cts.odb -o .../synth.v -o .../placed.odb -o
.../scan.odb abstract-chan final-top`` in a copy of T7's build, so that T7's synthesis, placement,
scan and clock tree stand, on the flow of commit ad8443f. Then ``signoff run
signoff/d2d_top.toml -D top_build=build/t8_top --record -j 8``, with ``signoff/pending`` holding
no ``d2d_top`` row. Outcome: SIGNOFF PASS with 28 checks passed. Report excerpts:
``t8_top_route/``.

``repair.tcl`` holds the ``phy_tx_lane`` outputs 25 ps below the SDC's minimum output delay
(2,292 endpoints repaired, 3,924 hold buffers, against 1,987 and 3,594 in T7), and the
global-route repair takes a 20% capacitance margin (16 nets found, 54 buffers). Global routing
ended with no overflow (``global_route_usage.txt``) and the router with no violation. The
partitions' ``clk_link`` pins are reached at 358.9 to 400.0 ps at SS and 212.1 to 296.1 ps at FF
(``clock_arrival.txt``).

Tool lines
----------

``t8_top_route/final_slack.txt``, hold at FF::

  Group                                  Slack
  --------------------------------------------
  clk_link                               11.00
  clk_ring                                4.94

  tns max 0.00

``t8_top_route/signoff_summary.txt``::

  signoff run signoff/d2d_top.toml -D top_build=build/t8_top --record -j 8 (run T8, commit ad8443f's flow; signoff/pending without its d2d_top rows)
  PASS  electrical   13 of 13 items passed, 108 s
  PASS  slack        36 of 36 items passed, 108 s
  PASS  ir           2 of 2 items passed, 422 s
  PASS  drc          3 of 3 items passed, 2354 s
  SIGNOFF PASS d2d_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Diagnosis
---------

On the flow's extraction setup is +24.3 ps at SS and hold +11.0 ps (``clk_link``) and +4.9 ps
(``clk_ring``) at FF (``final_slack.txt``). Sign-off passes setup +24.3 ps (SS,
``fab_tx_valid[5]`` into P5) and hold +5.5 ps (FF, inside the error log) in both modes at every
corner, ``scan_out`` in ``shift`` included (``worst_paths.txt``); slew and capacitance; DRC, LVS,
routing, IR (0.338% on VDD, 0.339% on VSS), equiv, rtl, crossings, gatesim, bench, coverage and
mutants. ``make check-scan-flush-top`` passes on T8, and ``check-ir-sum`` adds 0.849% and 0.986%;
``check-flat-timing`` fails on insertion (609.0 ps), ``clk_ring`` skew (166.3 ps) and hold into P5
at FF (-17.2 ps) (doc/checks.rst).

Fix that followed
-----------------

The flat check's three misses stood in ``signoff/pending`` (``flat_timing``). They come from the
partitions' clock pins spreading 84 ps at FF; runs T9 and T10 rebuilt the distribution.

This run's ``ir`` counted each partition at 0 W: the partition's ``[[macro]]`` entry named no GDS,
so sign-off did not take it for a hardened block with a power of its own. With the GDS named
(commit b77263d) the same database reads 4.59% on VDD and 4.88% on VSS against 2%
(``signoff run signoff/d2d_top.toml -D top_build=build/t8_top --only levels,power,ir``), so T8
is not signed off on IR. The flat check of commit 25f6cca on this run also fails the partitions'
clock pins: 41.2 ps apart on ``clk_link`` and 84.8 ps on ``clk_ring`` at SS, and ``clk_link``'s
skew is 112.6 ps at FF (``flat_clock_check_ss.txt``, ``flat_clock_check_ff.txt``).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, on the flow's extraction with the
clock tree built; hold is at FF. Sign-off figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7 (before)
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
   * - hold, sign-off (ps)
     - -10.4 (268 ``phy_tx_lane`` outputs)
     - +5.5
   * - hold buffers
     - 3,594
     - 3,924
   * - ``clk_link`` at the partition pins, FF (ps)
     - 212.0 to 306.5
     - 212.1 to 296.1
   * - IR drop VDD / VSS
     - 0.347% / 0.348%
     - 0.338% / 0.339%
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
