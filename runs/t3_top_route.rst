T3: the top on the final partition
==================================

Command ``make TOP_CHAN_ODB=$PWD/build/d2d_chan/6_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_final.gds abstract-chan final-top`` with 4 threads, on the
scripts of commit ec36d54 and R6's routed partition (views one corner a session, GDS merged).
Outcome: routed with no router violation; the ``clk_link`` ports miss setup by up to 350.9 ps at
SS. Report excerpts: ``t3_top_route/``.

``signoff run signoff/d2d_top.toml --only logic,layout,timing`` was started on this layout; its
result is not in this record.

Tool lines
----------

``t3_top_route/final_slack.txt`` (worst slack per group, setup then hold)::

  SS
  Group                                  Slack
  --------------------------------------------
  path delay                            124.49
  clk_link                             -350.93
  clk_ring                             5433.39

  Group                                  Slack
  --------------------------------------------
  clk_link                             -357.79
  clk_ring                               21.46

  tns max -485723.78

``t3_top_route/clock_arrival.txt``::

  SS clk_link  partition pins, late: 417.0 404.3 376.6 402.9 432.9 430.4

``t3_top_route/ir.txt``::

  Percentage drop  : 1.30 %
  Percentage drop  : 1.42 %

Diagnosis
---------

Timing on extracted parasitics (``final_slack.txt``) has the same cause as T2: ``clk_link`` paths
miss by up to 350.9 ps at SS because the link ports count from the clock pin, while ``rst_n`` keeps
+124.5 ps and ``clk_ring`` +21.5 ps setup and +3.4 ps hold at FF. The ``clk_link`` spine reaches the
partitions' pins at 376.6 to 432.9 ps at SS (56 ps apart), and inside each partition the registers
follow 186 to 250 ps later, so insertion is about 680 ps against 595 ps (``clock_arrival.txt``).
Static drop at TT on the planning estimate of 19.5 mW per partition (Edisto-D2D specification,
section Power) is 1.30% on VDD and 1.42% on VSS (``ir.txt``).

Fix that followed
-----------------

Run T4 (t4_top_route.rst): the link clock monitor of commit 61d26bc gives the top ``clk_link``
registers, which hang on their own tap and arrive with the partitions' registers, so the link
ports' budgets count from balanced registers; the views carry the partition's clock tree; the
``clk_link`` spine runs on M6; the top's own chains are stitched.

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, on the flow's extraction with the
clock tree built; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - WNS (ps)
     - -350.9 (link ports)
     - +27.6
   * - TNS (ns)
     - -485.7
     - 0
   * - hold (ps)
     - -357.8 (SS, link ports)
     - +0.3 (``clk_ring``, FF)
   * - ``clk_link`` at the partition pins, SS (ps)
     - 376.6 to 432.9
     - 354.1 to 374.2
   * - insertion against 595 ps (ps)
     - about 680
     - about 570
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells
     - as T2
     - not recorded
