T13: the top's clk_ring path matched on M4's RC
===============================================

Command ``make TOP_DIR=$PWD/build/t13_top ... cts-top`` and then ``final-top`` from T11's
placement, on the flow of commit 7f2d363 (M9 still 5.0 um wide). No sign-off run: run T10's
sign-off had meanwhile found 77 M9.W.5 markers on 5.0 um straps, which T13 has too. Report
excerpts: ``t13_top_route/``.

Tool lines
----------

``t13_top_route/cts.txt``::

  clk_ring  the top's registers, mean 400.2; partition pins' mean 365.5 and the partition's own tree 85.5: 451.0
  clk_ring  the top's registers with the local part on M4's RC, mean 476.8 (matched 25.0 ps late)

``t13_top_route/clock_arrival.txt``::

  SS clk_ring  the top's 2682 registers: earliest 382.7, latest 510.0, mean late 484.2
  FF clk_ring  the top's 2682 registers: earliest 250.9, latest 343.2, mean late 324.3

Diagnosis
---------

Matched on M4's RC, the top's ``clk_ring`` registers came at a mean of 484.2 ps at SS, 29 ps after
the partitions' ring registers, and level with them at FF, as intended; in T11 they had come 85 ps
late. Setup at SS +11.3 ps and hold at FF on the flow's extraction. The grid's M9 breaks the deck.

Fix that followed
-----------------

Run T14: M9 at 2.0 um in two sets of pairs (commit 0cd02a8).
