T22: the top on R15
===================

Command: the steps of ``make signoff`` of 94a8d2b (RTL of 29a8d4b, patch of 4b3db54), in the
script's order, from an empty build folder on 2027-01-01, from a script outside the repository
that adds one timing-only sign-off of the top after ``top-final``. The partition is R15
(`r15_chan_route.rst <r15_chan_route.rst>`__), whose setup repair holds ``fab_tx_valid`` and
``fab_rx_ready`` to a budget 50 ps tighter than the SDC's. T22 is the first top on R15 and the
first finished layout of the block with the mends of 29a8d4b.

The top's flow
--------------

``make signoff-step-top-final`` passed in 3,213 s (05:50 to 06:43 UTC, four threads, beside
``signoff-chan`` and revision B's ECO). It wrote R15's views, one corner in each OpenROAD session,
then built the top from synthesis to the final stage (``t22_top_route/flow_counts.txt``):

- placement: 11,488 cells of the top's logic, 6,815 port buffers, 647 repair buffers, 7,972 taps,
  as in T21;
- clock trees: each clock a spine of 3 buffers, 6 taps and the top's root; 7 delay buffers on
  ``clk_link`` and 4 on ``clk_ring`` (T21 the same);
- repair: 266 buffers on 7 nets, 15,942 hold buffers (T21: 15,806);
- global route: no overflow on any layer, 11.2% of the resources used; detailed route 4,557, 969,
  761, 12, 1 and 0 violations (``t22_top_route/congestion.txt``).

The flow's final report before the top's ECO (``t22_top_route/final_report.txt``): setup
+15.6 ps at SS on ``clk_link`` (T21: -2.34 ps), hold +7.4 ps at FF on ``clk_ring``.

Sign-off's timing before the ECO
--------------------------------

``signoff run signoff/d2d_top.toml --only slack,electrical`` on the final stage of ``top-final``
(06:43 to 06:45 UTC, its own ``--out``; ``t22_top_route/probe_before_eco.txt``): both checks
passed, setup +15.5 ps at SS (``fab_rx_ready[0]`` into P0), hold +3.9 ps. The three pins that
missed in T21's flow report keep +22.5 ps (``fab_tx_valid[3]`` into P3), +23.1 ps
(``fab_tx_valid[0]`` into P0) and +15.5 ps (``fab_rx_ready[0]``) at SS.

Revision B's top and the top's ECO
----------------------------------

``top-b`` (06:49 to 07:08 UTC, 1,161 s) wrote revision B's views from R15's ECO database, one corner
a session, and revision B's top GDS. ``top-eco`` (07:08 to 07:34 UTC, 1,545 s;
``t22_top_route/eco.txt``): both probes passed their timing and electrical checks, ``d2d_top`` with
setup +15.5 ps and hold +3.9 ps, ``d2d_top_b`` with setup +9.5 ps and hold +3.9 ps; the flat window
of both revisions asked for no hold buffer to go; so ``flow/d2d_top/eco.tcl`` found 0 hold
endpoints and 0 pins over the slew limit and changed nothing. Sign-off's routing check of the final
database passed with no fix round.

Sign-off
--------

- ``d2d_top`` **SIGNOFF PASS**, 29 checks, ``lock`` compared (07:34 to 08:24 UTC, 2,968 s, beside
  ``d2d_top_b``; ``t22_top_route/signoff_summary.txt``): setup +15.5 ps at SS, ``fab_rx_ready[0]``
  into P0 on the view's setup arc (``worst_paths.txt``); hold +3.9 ps at FF, ``scan_in[17]`` into the
  top's error log; slew 269.5 ps at SS on ``_17178_/A1`` (84.2%); clock slew 34.5 ps at TT; power
  437.9 mW; static drop 1.866% (VDD) and 1.839% (VSS). Its ``levels`` check read ``d2d_chan``'s PASS.
- ``d2d_top_b`` **SIGNOFF PASS**, 30 checks, ``lock`` compared (2,945 s;
  ``signoff_summary_b.txt``): setup +9.5 ps, hold +3.9 ps, the same slews and drop, power
  437.96 mW. Its ``levels`` check read ``d2d_chan_b``'s PASS.
- The DRC deck ran on 303 of the die's 1,515 windows (sign-off's note); the others were not run.

Checks and clocks
-----------------

- ``make checks`` **CHECKS FAIL** (08:24 to 08:59 UTC, 2,124 s; ``t22_top_route/checks.txt``) on one
  item of the flat check: ``clk_link`` reaches P2's ``u_rx_check/out0_q[8]`` at 607.1 ps at SS with
  the late derate, over the 595 ps that the requirements allow to any flop (insertion 547.7 to
  607.1 ps). P2's clock pin is the latest of the six at SS, 386.1 ps (371.6 to 386.1 ps, spread
  14.5 ps; T20 374.7 to 383.2 ps), and the register is 221.0 ps inside it. Every other item of the set
  passed: flat window +37.5 ps of setup at SS and +20.8 ps of hold at FF (T20 +16.6 and +24.7 ps);
  the guard bands, 35 met or listed, among them the insertion's 580 ps band (listed) and ``clk_ring``
  skew 94.5 ps at FF (listed against 80 ps, under the 100 ps locked; 72.1 ps at SS); IR sum 2.377%
  (VDD) and 2.421% (VSS) of the 3% limit; the floorplan figures.
- ``make checks-b`` **CHECKS FAIL** (2,139 s; ``checks_b.txt``) on the same item, 606.7 ps; flat
  window +31.7 and +19.2 ps; ``clk_ring`` skew 72.5 and 94.8 ps, listed.

The guard band check prints the insertion as LISTED against its 580 ps band even above the 595 ps
that the flat check holds it to: its listing compares with the band only. The flat check is the
one that fails. Neither the partition's clock tree nor the top's was changed for this miss in this
run. R15's flow is R14's up to the global route's repair, R14's top (T21) was never checked, and
the latest register in T20 (R13) read 588.0 ps.

Views against the flat layout
-----------------------------

``make check-view-vs-flat`` (09:06 UTC, 210 s; ``t22_top_route/view_vs_flat.txt``): **VIEW VS FLAT
FAIL**, as in every run since T18: 6,171 pin checks read more than 1 ps easier on the views than flat
(T20 5,520), at most 2.2 ps of setup at SS (``fab_tx_data``) and 1.6 ps of hold at FF
(``phy_tx_lane``).

Hand-off and picture
--------------------

``make handoff`` (09:00 to 09:05 UTC, 357 s) wrote all four folders: ``d2d_chan`` and ``d2d_chan_b``
with 13 files each, ``d2d_top`` and ``d2d_top_b`` with 17 each.

``t22_top_route/final.png`` is the final database after the ECO, drawn by
``flow/d2d_top/image.tcl`` as a separate command (``TOP_DIR`` a folder holding a link to
``build/d2d_top/final.odb``, ``TOP_IMAGE_STAGE=final``).

The figures of the README's targets table come from ``python3 scripts/release_figures.py build`` on
this build (``t22_top_route/figures.txt``) and ``scripts/slvt_share.tcl`` (``slvt_share.txt``).
