T6: the top with its registers' names, returns on M4 and repair at both corners
===============================================================================

The same command as T5 (``make TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds abstract-chan final-top``, 4 threads) on the top
flow of commit 162de73, with the top's synthesis run again without the abc pass inside ``synth``
(11,505 logic cells; every register keeps its name) and from cleared ORFS results. Then
``signoff run signoff/d2d_top.toml --record -j 6``. Outcome: routed with no router violation;
sign-off misses setup in shift on ``scan_out`` by 193.8 ps. Report excerpts: ``t6_top_route/``.

``route.tcl`` gives M2 no capacity from one gcell to the next in the south strip, and repairs slew
at global route at SS and FF with a 25% margin; ``repair.tcl`` holds the ring's inputs to the
partitions 30 ps further (3,594 hold buffers, against 3,062 in T4). Global routing ended with no
overflow (``global_route_usage.txt``) and the router with no violation. On the flow's extraction
setup is +32.5 ps at SS and hold +5.1 ps (``clk_link``) and +3.2 ps (``clk_ring``) at FF
(``final_slack.txt``).

Tool lines
----------

``t6_top_route/final_slack.txt``, setup at SS and hold at FF::

  SS
  [WARNING STA-1010] No common period was found between clocks clk_link and clk_ring.
  Group                                  Slack
  --------------------------------------------
  path delay                            402.31
  clk_link                               32.49
  clk_ring                             5340.62

::

  Group                                  Slack
  --------------------------------------------
  clk_link                                5.11
  clk_ring                                3.20

  tns max 0.00

``t6_top_route/worst_shift_path.txt``::

  Endpoint: scan_out[3] (output port clocked by clk_link)

Diagnosis
---------

Crossings, electrical, equiv, rtl, gatesim, coverage, clocks, constrained, sdc, exceptions, IR and
routing pass, and hold passes at every corner; crossings and electrical fail only on their pending
rows, which nothing fails under. Setup in shift misses by 193.8 ps at SS on
``gen_chan[5].u_chan/scan_out[3]`` to ``scan_out[3]`` (12 endpoints, ``worst_shift_path.txt``).
The return's long runs now lie on M4, but the repeaters that placement set for it stand half in
the channels between partitions, so the net climbs 71 um up a channel on M3 between two of them;
its thirteen repeaters take 1.01 ns.

Fix that followed
-----------------

The chains were turned round in the RTL (commit 9e5689c): they enter the last partition and
leave the block from the first, whose ``scan_out`` lies 190 um from the west edge, and the long
leg is on ``scan_in``, which has over 5 ns. Run T7 built it (t7_top_route.rst).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, on the flow's extraction with the
clock tree built; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - WNS (ps)
     - +32.5
     - +13.3
   * - TNS (ns)
     - 0
     - 0
   * - hold (ps)
     - +5.1 (``clk_link``), +3.2 (``clk_ring``)
     - -10.4 (``clk_link``), +4.2 (``clk_ring``)
   * - ``scan_out`` in shift at SS, sign-off (ps)
     - -193.8
     - passes
   * - hold buffers
     - 3,594
     - 3,594
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells
     - 11,505 logic at synthesis
     - 26,524 placed (and 6 partitions)
