T10: the top on a grid for the partitions' own power
====================================================

Command ``make TOP_DIR=$PWD/build/t10_top TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds -o ... final-top`` from T8's synthesis, floorplan and
pins, on the flow of commit eb9f926 (``repair.tcl`` first at a hold cap of 45%, which stopped at
12,262 buffers with RSZ-0060, then at 70%). Then ``signoff run signoff/d2d_top.toml -D
top_build=build/t10_top --record -j 4 --out build/signoff/d2d_top_t10`` and the flat check on its
parasitics (``make check-flat-timing flat_top_signoff=build/signoff/d2d_top_t10 flat_modes=func``).
Report excerpts: ``t10_top_route/``.

The grid had M7 every 2.7 um over the whole block, M8 2.0 um wide every 5.4 um and M9 5.0 um wide.
Neither clock had a tap under the partition pins, and the top's clock gates moved two levels up.

Tool lines
----------

``t10_top_route/hold_repair.txt``::

  final |       0 |   14839 |            0 |    +1.0% |   1.756 |   0.000 | gen_chan[0].u_chan/fab_tx_valid

``t10_top_route/flat_check.txt``::

  SS_func.log:MISS boundary setup slack -21.4 ps (SS func)
  SS_func.log:clk_link: 58195 registers at SS, insertion 574.4 to 613.1 ps, skew 38.7 ps; latest gen_chan[4].u_chan/u_reset_link/u_first/CLK, ...
  SS_func.log:clk_link: partition clock pins at SS 382.7 390.4 391.8 387.4 391.8 390.9 ps (first cell inside), spread 9.2 ps
  SS_func.log:clk_ring: 4332 registers at SS, insertion 465.0 to 555.6 ps, skew 90.5 ps; ...
  FF_func.log:clk_link: 58195 registers at FF, insertion 396.6 to 433.8 ps, skew 37.2 ps; ...
  FF_func.log:FLAT TIMING PASS: FF func

Sign-off's ``slack``: ``fail setup/func/SS: -0.010705 ns (at least 0), fab_tx_valid[0] to
gen_chan[0].u_chan/fab_tx_valid; 6 of 8881 endpoints miss``; ``ir`` passes.

Diagnosis
---------

The partitions' pins of each clock now lie within 9.2 ps (``clk_link``) and 16.6 ps
(``clk_ring``) at SS and FF, and the skews pass at both corners. Two faults remained. The clock
spine under the dense M7 took 7 ps more per 172 um trunk segment than in T9
(``flow/d2d_top/clock_stages.tcl``), so ``clk_link``'s latest register, the partition's reset
synchronizer in P4, came at 613.1 ps against 595 ps. And hold repair put two hold buffers on
``fab_tx_valid[0]``, whose setup at SS then missed by 10.7 ps in sign-off while its hold at FF kept
22.6 ps; the placement estimate had left that setup positive.

Fix that followed
-----------------

Runs T11 and T12: M7 every 2.7 um over the partitions only; hold repair keeps 20 ps of setup.
