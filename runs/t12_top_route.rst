T12: hold repair with a setup margin
====================================

Command ``make TOP_DIR=$PWD/build/t12_top ... final-top`` from T11's clock tree (``-o`` on
``cts.odb`` and the stages before it), with ``repair.tcl``'s hold repair keeping 20 ps of setup
(``hold_setup_margin``, commit 7f2d363). No sign-off run. Report excerpts: ``t12_top_route/``.

Tool lines
----------

``t12_top_route/hold_repair.txt``::

  0     |       0 |       0 |            0 |    +0.0% | -37.174 | -90757.500 | gen_chan[0].u_chan/phy_rx_lane[51]
  final |       0 |   14794 |            0 |    +0.9% |  -8.087 |   -41.757 | gen_chan[0].u_chan/fab_tx_valid

``t12_top_route/final_slack.txt`` (the flow's extraction): setup ``clk_link 8.03`` at SS, hold
``clk_link 6.26`` and ``clk_ring 7.87`` at FF.

Diagnosis
---------

The margin left eight endpoints short of the 10 ps hold margin on the estimate (by 8.1 ps at
worst, on ``fab_tx_valid``) and took setup at SS from -10.2 ps (T11) to +8.0 ps on the flow's
extraction. The clock tree is T11's, so the top's ``clk_ring`` registers stay 85 ps late.

Fix that followed
-----------------

Run T13 takes the same repair.
