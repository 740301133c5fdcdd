T19: T18's routed top, its ECO again on revision B's second ECO
================================================================

Commands: ``make signoff`` on commit 02bbb52 in the main build folder, from 08:48 UTC on
2026-12-27, then its later steps as separate commands in the script's order on 7457fac, each logged under
``build/signoff_steps``. The partition is R12, and its revision B is the second ECO on R12
(runs/r12_chan_route.rst, Revision B on R12, with the revised leaf rule).

- ``make signoff`` itself: ``route-chan`` (321 s) and ``top-final`` (7 s) found nothing to build.
  ``signoff-chan`` passed (1,495 s). ``eco`` passed (6,402 s). ``signoff-chan-b`` failed (1,490 s),
  only on the stale pending row ``d2d_chan_b:clocks``. The script was stopped there, while its
  ``top-b`` step went on (11:06 to 11:34 UTC).
- As separate commands: ``signoff-chan-b`` again without the rows ``d2d_chan_b:clocks`` and
  ``d2d_top_b:levels`` (1,427 s, beside ``top-b``), then ``top-eco``, ``signoff-top`` and
  ``signoff-top-b``, ``checks`` and ``checks-b`` beside ``make check-view-vs-flat``, and
  ``handoff``.

What changed against T18 (runs/t18_top_route.rst): revision B's partition alone. The top's routed
database is T18's, since every input of the top's flow up to the final stage is unchanged.

The first start of ``top-eco``, and why it was run again
-------------------------------------------------------

The first start of ``top-eco`` (2,016 s, ``build/signoff_steps/top-eco.first.log``) passed, but it
did not do what the step does in a build from an empty folder. ``flow/d2d_top/eco.tcl`` mends the
routed database, ``routed.odb``. Its probes, sign-off's timing and electrical checks and the flat
window, read the final database. That database was still T18's ECO result, since ``top-final`` had
nothing to build.

- The flat window read P0's ``fab_rx_ready`` at +21.3 ps of setup at SS, where the routed database
  has +2.4 ps (``hold14072`` was already out).
- So the ECO removed no hold buffer, and the new final database put back both buffers that T18's
  ECO had taken out (``hold14072`` and ``hold14073`` in ``final.v``).

Sign-off of that database was stopped about two minutes in. Since 7457fac, ``signoff-step-top-eco``
first writes the final stage, its GDS and revision B's copies again from the routed database when
the final one is an earlier ECO's. The final database then carries the marker
``build/d2d_top/final_from_eco``. The step then ran again (3,177 s, beside CI):

- The flat window of revision A at SS equals T18's line for line (``t19_top_route/flat_window_SS.tsv``).
- The ECO found what T18's found (``eco_flat.txt``): no hold endpoint and no pin over the slew limit
  in sign-off's probes.
  - P0's ``fab_rx_ready``: +2.4 ps of flat setup at SS, 46.1 ps of hold at FF.
  - P2's: +10.8 ps and 38.6 ps.
  - It removed the same two hold buffers.
- Sign-off's routing check was clean with no fix round.
- The final database, netlist and GDS are T18's hand-off files byte for byte (``cmp``;
  ``scripts/gds_same.py``, dates set aside). So the picture is T18's, ``t18_top_route/final.png``.

Revision B's flat window moved with the partition's second ECO. P0's ``fab_rx_ready`` read +23.7 ps
of setup at SS, where T18, on the first ECO, gave +4.7 ps (``flat_window_b_SS.tsv``). Both pins that the
ECO acted on were under its 12 ps target at revision A; the one layout serves both revisions.

Sign-off
--------

- ``d2d_top`` **SIGNOFF PASS**, 29 checks, ``lock`` compared (3,572 s; ``t19_top_route/signoff_summary.txt``).
  T18's figures again:
  - setup +5.7 ps at SS, ``fab_rx_ready[3]`` into P3's ``fab_rx_ready``, on the view's setup arc;
  - hold +6.6 ps at FF;
  - slew 277.3 ps at SS on ``scan_out_18_buffer/A`` (86.7%);
  - power 437.4 mW, static drop 1.862%.
- ``d2d_top_b`` **SIGNOFF PASS**, 30 checks, ``lock`` compared (3,592 s; ``signoff_summary_b.txt``).
  Its ``levels`` check read ``d2d_chan_b``'s PASS.
  - setup +9.1 ps on the same path (T18 +8.5 ps);
  - hold +6.6 ps;
  - the same slews; static drop 1.862%.

Views against the flat layout
-----------------------------

``make check-view-vs-flat view_flat_dir=build/view_vs_flat_t19``, beside the checks (280 s;
``view_vs_flat.txt``): **VIEW VS FLAT FAIL**. T18's summary line for line: 5,698 pin checks read more
than 1 ps easier on the views, at most 2.2 ps of setup at SS and 1.7 ps of hold at FF. The views and
the layout are T18's.

Checks and clocks
-----------------

- ``make checks`` **CHECKS PASS** (2,275 s; ``t19_top_route/checks.txt``). Its lines other than
  MET equal T18's, since the same layouts give the same figures:
  - flat window +12.3 ps of setup at SS and +24.6 ps of hold at FF;
  - ``clk_ring`` skew 61.2 ps at SS and 79.6 ps at FF;
  - ``clk_link`` insertion 540.3 to 587.0 ps at SS, listed against the 580 ps band.
- ``make checks-b`` **CHECKS PASS** (2,243 s; ``checks_b.txt``), 35 bands met or listed:
  - flat window +14.7 ps of setup at SS and +23.3 ps of hold at FF (T18 +14.3 and +23.0 ps);
  - ``clk_ring`` skew 61.5 ps at SS and 79.8 ps at FF, under the 80 ps band, at FF by 0.2 ps;
  - ``clk_link`` insertion 540.4 to 588.1 ps at SS, listed against the 580 ps band, under the
    locked 595 ps (T18 596.4 ps). Its latest register is
    ``gen_chan[4].u_chan/u_bond_mon/e1_block_q[106]``, as at revision A. The ECO's
    synchronizer, on ``clknet_leaf_277_clk_link_regs``, is no longer the latest.

Hand-off
--------

``make handoff`` (378 s, ``build/signoff_steps/handoff.log``) wrote all four folders:

- ``d2d_chan`` and ``d2d_chan_b``, 13 files each;
- ``d2d_top`` and ``d2d_top_b``, 17 files each.

No file older than this build is left in ``build/handoff``: T17's refused folders were written
again.
