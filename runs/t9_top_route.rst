T9: the structure-matched clock distribution, first route
=========================================================

Command ``make TOP_DIR=$PWD/build/t9_top TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds -o ... final-top`` in a copy of T8's build, so that
T8's synthesis, placement and scan stand, with the clock distribution of ``flow/d2d_top/cts.tcl``
as first written after commit 4ea0eda: a trunk of three BUFx16f from the pin to the centre of the
partitions' clock pins, one BUFx16f there for the first stage of every path, and paths of the
same stages to each partition (``clk_link`` with a fourth BUFx16f under each pin, ``clk_ring``
without). ``repair.tcl`` took a hold cap of 45% of the instances. No sign-off run. Report
excerpts: ``t9_top_route/``.

Before the route, clock-tree trials on T8's scan database (placement parasitics, SS) chose the
trunk's pitch and the paths' stages. All partition pins came within 1.6 ps of one another at SS
and FF in every trial. To the pins, ``clk_link`` took 377.7 ps with four trunk segments of 129 um,
376.3 ps with three of 172 um and 378 ps with two of 258 um. Swapping the spine's BUFx16f for
BUFx24 gave 416 ps, for CKINVDCx20 477 ps. A shared first stage at the centre took 369.0 ps.

Tool lines
----------

``t9_top_route/clock_arrival.txt`` (the flow's extraction)::

  SS clk_link  partition pins, late: 386.6 389.6 390.1 386.4 387.5 389.7
  SS clk_ring  partition pins, late: 364.0 355.5 367.9 371.8 369.2 371.9
  SS clk_ring  the top's 2682 registers: earliest 407.9, latest 563.0, mean late 531.2
  FF clk_link  partition pins, late: 278.5 280.4 280.9 278.6 278.7 280.2

``t9_top_route/clk_ring_top_groups_ss.txt`` (``flow/d2d_top/clock_groups.tcl``)::

  u_err_log.gen_entry[22].u_gate.u_icg  n=  69 min 555.3 max 563.0 mean 559.5
  ungated                               n= 474 min 467.8 max 488.7 mean 477.1

``t9_top_route/spine_stages_ss.txt`` (``flow/d2d_top/clock_stages.tcl``)::

  clk_link_spine_tree_5_0     A 249.8 Y 290.4
  clk_link_tap_5              A 357.5 Y 387.6
  clk_ring_spine_tree_5_0     A 253.9 Y 295.1
  clk_ring_tap_5              A 317.7 Y 352.0

Diagnosis
---------

The pins of each clock tracked one another from SS to FF, as the structure-matched paths were
meant to: ``clk_link``'s within 3.7 ps at SS and 2.4 ps at FF. Three faults remained. The pin tap
under each ``clk_link`` pin cost a stage: from the second path buffer to the pin ``clk_link`` took
99.3 ps and ``clk_ring`` 76.8 ps, so ``clk_link``'s pins came 389.7 ps late, about 599 ps to the
partition's latest register against 595 ps. The top's clk_ring clock gates hung on leaves of the
top's tree, so the 2,208 gated registers came 60 to 75 ps after the 474 ungated ones. And the
grid was the one sized for 19.5 mW a partition; with each partition's own run's 64.47 mW,
sign-off's ``ir`` reads 4.59% and 4.88% on T8's grid, the same as T9's (``signoff run
signoff/d2d_top.toml -D top_build=build/t8_top --only levels,power,ir``).

Fix that followed
-----------------

Run T10: no pin tap on either clock, each clock gate of the top moved two levels up its branch,
and a denser grid (M7 every 2.7 um, M8 2.0 um wide every 5.4 um, M9 5.0 um wide).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - ``clk_link`` pins at SS, extracted (ps)
     - 358.9 to 400.0
     - 386.4 to 390.1
   * - ``clk_link`` pins at FF (ps)
     - 212.1 to 296.1
     - 278.5 to 280.9
   * - ``clk_ring`` pins at SS (ps)
     - (no figure)
     - 355.5 to 371.9
   * - the top's ``clk_ring`` registers at SS (ps)
     - (no figure)
     - 407.9 to 563.0
   * - hold buffers at repair
     - 3,924
     - 8,103
