T21: the top on R14, stopped before its ECO
===========================================

Command: ``make signoff`` of da1c337 (RTL of 29a8d4b, patch of 4b3db54, flow of bf2d933), from an
empty build folder, started at 03:45 UTC on 2026-12-31. The partition is R14's third build
(`r14_chan_route.rst <r14_chan_route.rst>`__, Build 3). ``make signoff`` was stopped at 06:45 UTC,
with ``signoff-chan``, ``eco`` and ``top-final`` running side by side; those steps ran on, and the
next ones were started by hand in the script's order (``top-b`` beside ``signoff-chan-b``). T21 is
the first top on the mended RTL. It did not reach its ECO: see Where T21 stops.

The top's flow
--------------

``top-final`` passed in 7,736 s (06:28 to 08:37 UTC, four threads, beside ``signoff-chan`` and
revision B's ECO at eight threads, which took cores from it). It wrote R14's views, one corner in
each OpenROAD session (06:28 to 07:10 UTC), then built the top from synthesis to the final stage
(``t21_top_route/flow_counts.txt``):

- placement: 11,488 cells of the top's logic, 6,815 port buffers, 647 repair buffers, 7,972 taps;
- clock trees: each clock a spine of 3 buffers, 6 taps and the top's root; 7 delay buffers on
  ``clk_link`` and 4 on ``clk_ring`` (T20: 6 and 4);
- repair: 266 buffers on 7 nets, 15,806 hold buffers (T20: 17,501);
- global route: no overflow on any layer, 11.2% of the resources used; detailed route 4,672, 936,
  822, 4 and 0 violations (``t21_top_route/congestion.txt``).

The flow's final report, before the top's ECO (``t21_top_route/final_report.txt``): setup -2.34 ps
at SS on ``clk_link`` (three port-budget paths miss: ``fab_tx_valid[3]`` into P3 by 2.3 ps,
``fab_tx_valid[0]`` into P0 by 1.8 ps and ``fab_rx_ready[0]`` into P0 by 0.9 ps; total -5.06 ps);
hold +23.5 ps at SS and +7.6 ps at FF on ``clk_ring``. These are the flow's own figures; sign-off's
were not read on T21. The top's ECO (``flow/d2d_top/eco.tcl``), which reads sign-off's own timing
tables and mends the misses that it finds there, has not run on T21, so whether these paths miss at
sign-off, and whether the ECO mends them, is not known.

``t21_top_route/final_before_eco.png`` is the flow's own picture of the routed top
(``build/d2d_top/reports/final.png``), before any ECO.

Revision B's top
----------------

``top-b`` started at 08:37 UTC: revision B's views from R14's ECO database, one corner a session,
then revision B's top GDS. Its log was last read at 09:19 UTC, at its last command (``final.v``
copied to ``final_b.v``); the build folder was lost with the machine after that, and the step's
result was never read.

Where T21 stops
---------------

``signoff-chan-b`` ran twice (``r14_chan_route.rst``, Build 3), and the top's ECO reads both
partitions' sign-offs, so it could not start before 09:10 UTC; with its 34 minutes in T20, and the two
top sign-offs (41 minutes each in T20, side by side), both check sets and the hand-off after it, the top could not end
before work stopped for the hand-off. The top's ECO, ``d2d_top`` and ``d2d_top_b``'s sign-offs,
``make checks``, ``make checks-b``, the views against flat and the hand-off have not run on T21.
The machine was replaced after 09:19 UTC, and the build folder went with it, so T21 ends here.
The next top is T22, on R15 (`t22_top_route.rst <t22_top_route.rst>`__).
