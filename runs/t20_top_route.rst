T20: the top on R13, both revisions to hand-off
===============================================

Commands: the steps of ``make signoff`` after ``route-chan``, in the script's order, run as separate
``make signoff-step-STEP`` commands from 21:18 to 00:28 UTC on 2026-12-28 in the main build folder,
each logged under ``build/signoff_steps``: ``signoff-chan`` and ``top-final`` side by side, ``eco``,
``signoff-chan-b`` beside ``top-b``, ``top-eco``, ``signoff-top`` beside ``signoff-top-b``,
``checks`` beside ``checks-b``, then ``handoff``. Every step passed. ``make check-view-vs-flat`` ran
afterwards on the same databases (202 s). The flow and RTL are those of commit 60ad8e7; the later
commits up to this record change only run records and documents.

The partition is R13 (runs/r13_chan_route.rst) and its revision B is the ECO on R13 (same record,
Revision B on R13). Everything in the top's flow was built again from synthesis, since its inputs
(the partition's views, LEF and GDS) changed.

The top's flow
--------------

``top-final`` (2,712 s, four threads) wrote R13's views, one corner in each OpenROAD session
(``build/d2d_top/logs/abstract_SS.log``, ``_TT``, ``_FF``), then built the top from synthesis to
the final stage:

- placement: 11,488 cells of the top's logic, 6,815 port buffers;
- clock trees (``build/d2d_top/logs/cts.log``): each clock a trunk of 3 BUFx16f, 6 taps and the
  top's root; 6 delay buffers on ``clk_link`` and 4 on ``clk_ring`` (T18: 6 and 5); 6 BUFx2 gate
  fronts, among the error log's 32 clock gates;
- repair: 270 buffers on 8 nets for slew and fanout, no setup miss, 17,501 hold buffers;
- global route: no overflow on any layer (``t20_top_route/congestion.txt``); detailed route ends
  with 0 violations.

The top's ECO
-------------

``top-eco`` (2,033 s) probes the routed top with sign-off's ``slack`` and ``electrical`` checks and
the flat window, then runs ``flow/d2d_top/eco.tcl`` (``t20_top_route/eco.txt``):

- The probe failed one hold endpoint at FF, in func and shift alike: ``scan_in[17]`` into
  ``u_err_log.gen_entry[5].entry_q[28]``'s scan input, -1.6 ps. No pin was over the slew limit, and
  setup read +6.4 ps.
- The ECO put one hold buffer on that pin and removed none for flat setup. Sign-off's routing check
  of the final database passed with no fix round.
- The flow's final report, written again after the ECO (``build/d2d_top/reports/final.txt``):
  setup +6.5 ps at SS on ``clk_link``, hold +7.0 ps at FF on ``clk_ring``.

Sign-off
--------

- ``d2d_top`` **SIGNOFF PASS**, 29 checks, ``lock`` compared (2,475 s;
  ``t20_top_route/signoff_summary.txt``): setup +6.4 ps at SS, ``fab_tx_valid[0]`` into P0's
  ``fab_tx_valid`` on the view's setup arc (``worst_paths.txt``); hold +7.0 ps at FF inside the top's
  error log; slew 273.6 ps at SS on ``scan_out_18_buffer/A`` (85.5%); power 437.0 mW; static drop
  1.861% (VDD) and 1.834% (VSS).
- ``d2d_top_b`` **SIGNOFF PASS**, 30 checks, ``lock`` compared (2,474 s; ``signoff_summary_b.txt``):
  setup +6.6 ps, hold +7.0 ps, the same slews and drop, power 437.1 mW. Its ``levels`` check read
  ``d2d_chan_b``'s PASS.
- The DRC deck ran on 303 of the die's 1,515 windows (sign-off's note); the others were not run.

Checks and clocks
-----------------

- ``make checks`` **CHECKS PASS** (1,789 s; ``t20_top_route/checks.txt``), 35 bands met or listed:
  - flat window +16.6 ps of setup at SS and +24.7 ps of hold at FF (T19 +12.3 and +24.6 ps);
  - ``clk_link`` insertion 544.0 to 588.0 ps at SS, listed against the 580 ps band, under the
    locked 595 ps;
  - ``clk_ring`` skew 74.5 ps at SS (met) and 90.9 ps at FF, listed against the 80 ps band, under
    the locked 100 ps (T19 61.2 and 79.6 ps);
  - IR sum 2.498% (VDD) and 2.494% (VSS) of the 3% limit; floorplan figures as R13's outline.
- ``make checks-b`` **CHECKS PASS** (1,780 s; ``checks_b.txt``): flat window +15.9 and +24.4 ps;
  insertion 589.3 ps listed; ``clk_ring`` skew 74.6 and 90.8 ps; revision B's slew at FF 236.3 ps
  (73.8%; the release run's 318.2 ps miss is gone with R13's layout).

``clk_ring``'s latest register at both corners is P5's scan lockup latch of chain 16
(``scan_lockup_16``), its earliest one of the top's error log registers
(``u_err_log.gen_entry[20].entry_q[17]``). On R13's own sign-off data
(``scripts/ring_arrivals.tcl``, ``t20_top_route/ring_arrivals.txt``) the partition's 279
``clk_ring`` registers span 100.7 to 124.2 ps at SS and 58.6 to 75.7 ps at FF, and the lockup latch
stands about 10 ps after the next register. The top's clock tree step put 4 delay buffers on its
``clk_ring`` root, one fewer than in T18. No attempt at this band was made in this run; it stays
listed with its earlier attempts (scripts/guard_bands.toml).

Views against the flat layout
-----------------------------

``make check-view-vs-flat`` (202 s; ``t20_top_route/view_vs_flat.txt``): **VIEW VS FLAT FAIL**, as in
T18, T19 and the release run. 5,520 pin checks read more than 1 ps easier on the views than flat
(T19: 5,698), at most 2.2 ps of setup at SS (``fab_tx_data`` of P5) and 1.9 ps of hold at FF
(``ring_in_dat`` of P1). Both sessions name the same reference registers.

Hand-off and picture
--------------------

``make handoff`` (332 s) wrote all four folders: ``d2d_chan`` and ``d2d_chan_b`` with 13 files each,
``d2d_top`` and ``d2d_top_b`` with 17 each.

``t20_top_route/final.png`` is the final database after the ECO, drawn by
``flow/d2d_top/image.tcl`` as a separate command (``TOP_DIR`` a folder holding a link to
``build/d2d_top/final.odb``, ``TOP_IMAGE_STAGE=final``), since the step's own picture is drawn
before the ECO.
