Release 1.1: the release run, ``make signoff`` from an empty build folder
=========================================================================

Commands
--------

- A fresh clone of commit d215a93 (the release clone) in a folder beside the specification's
  locked limits, so that ``lock`` compares them; ``build`` a link to a new, empty folder (the
  release build folder). Then ``/usr/bin/time -v make signoff`` (15:34:24 UTC, 2026-12-27), with
  nothing else heavy on the machine. d215a93 changes only run records, documents and
  ``signoff/pending`` after 7457fac, on which the build of T19 ran its later steps. The flows pin
  their threads (8 for the partition, 4 for the top and the ECOs); each sign-off run has 5 jobs.
- ``signoff run signoff/NAME.toml --release -j 5 --out build/signoff_release/NAME`` for each of
  the four configurations, each started as soon as the ``make signoff`` steps whose results it reads
  had passed (``d2d_chan`` after ``signoff-chan``, ``d2d_chan_b`` after ``signoff-chan-b``, both
  tops after ``signoff-top`` and ``signoff-top-b``). They ran in a second fresh clone of d215a93,
  also beside the locked limits, with ``build`` linked to the same release build folder. ``make
  signoff``'s ``--record`` runs rewrite ``runs/signoff.csv`` in the release clone, so there
  ``record`` would compare each run with its own figures; in the second clone it compares them with
  the committed ``runs/signoff.csv`` (the figures of R12, revision B on R12 and T19).
- ``python3 scripts/release_provenance.py`` with the second clone as the checkout and
  ``build/signoff*/*/report.json`` as the reports.
- ``python3 scripts/release_figures.py build`` on the release build folder
  (``release_1_1_run/figures.txt``), and the same on the main build folder, which holds T19's
  build (``release_1_1_run/figures_t19.txt``).
- ``scripts/slvt_share.tcl`` on the routed partition at both revisions.
- ``cmp`` of each stage's database with the main build folder's (R12, revision B on R12, T19). For
  the first partition stage that differs, every instance's master, location, orientation and status
  were listed from both databases by ``scripts/inst_listing.tcl`` and compared sorted; after the
  run, the clock tree stage once more from a copy of the release run's placement, listed the same
  way (``release_1_1_run/cts_difference.txt``).
- ``scripts/net_slew.tcl`` on the net of revision B's worst slew pin, at FF on sign-off's
  extraction, at both revisions and on T19's revision B (``release_1_1_run/net_slew_A.txt``,
  ``net_slew_B.txt``, ``net_slew_t19_B.txt``), and ``scripts/def_net_layers.py`` on that net in
  the four DEFs (``net_layers.txt``).
- After the run: ``make check-view-vs-flat view_flat_dir=build/view_vs_flat_release`` in the
  release clone, and the top's picture drawn from its final database (Pictures).

Outcome
-------

``make signoff`` ran every step in one invocation, from 15:34:24 to 20:04:01 UTC (16,177 s; wall
4:29:37; the largest process 20.9 GB), and ended with exit 2: its one failed step is ``checks-b``
(``release_1_1_run/make_signoff.txt``).

- ``d2d_chan`` **SIGNOFF PASS**, 28 checks, ``lock`` compared: setup +11.3 ps (output budget into
  ``fab_rx_data[9]``), hold +3.4 ps at FF (``phy_rx_lane[67]``), slew 286.1 ps at FF (89.4%), power
  70.91 mW, static drop 0.825% (VSS), mutants 30 of 30 and 20 of 20.
- Revision B's ECO: 132 cells added, 0 moved, 3 removed, none swapped to SLVT, the synchronizer on
  ``clknet_leaf_277_clk_link_regs`` (in reach, full), replay loop +20.0 ps. ``d2d_chan_b``
  **SIGNOFF PASS**, 29 checks, ``lock`` and ``frozen`` compared: setup +8.2 ps (output budget into
  ``fab_rx_data[10]``), hold +3.6 ps, clock slew 47.8 ps at TT, slew **318.2 ps at FF** on
  ``u_tx_build/_5912_/B`` (99.4% of 320 ps; below).
- The top: hold repair inserted 17,547 buffers (T18: 17,539). The ECO's probes found no hold
  endpoint and no pin over the slew limit; the flat window read P0's ``fab_rx_ready`` at +2.6 ps
  and P3's at +11.2 ps of setup at SS, and the ECO removed one hold buffer ahead of each
  (``hold14072``, ``hold14076``; T18: P0 and P2). Sign-off's routing check was clean with no fix
  round.
- ``d2d_top`` **SIGNOFF PASS**, 29 checks, ``lock`` compared: setup +8.6 ps at SS
  (``fab_rx_ready[4]`` into P4), hold +6.0 ps at FF (``u_repair_mgr.pending_target_q[22]`` to
  ``[30]``'s scan input), slew 273.1 ps at SS on ``_18681_/A2`` (85.3%), power 437.41 mW, static
  drop 1.862% (VDD). ``d2d_top_b`` **SIGNOFF PASS**, 30 checks: setup +11.1 ps, hold +6.0 ps.
- ``make checks`` **CHECKS PASS**, 35 bands met or listed: flat window +12.2 ps of setup at SS and
  +29.6 ps of hold at FF in ``func``; ``clk_ring`` skew 59.9 ps at SS and 77.4 ps at FF (band
  80 ps); ``clk_link`` insertion 541.1 to 587.3 ps at SS, listed (580 ps band, 595 ps locked); IR
  drop added 2.621% (VDD) and 2.660% (VSS) against 3%.
- ``make checks-b`` **CHECKS FAIL** on ``check-guard-bands`` alone: 2 of 35 bands missed and not
  listed, both revision B's slew at FF (``func`` and ``shift``, the same pin), 318.2 ps against the
  95% band. Its flat window met (+14.3 ps of setup at SS, +28.7 ps of hold at FF), ``clk_ring``
  59.8 / 77.3 ps, insertion 588.4 ps listed (``release_1_1_run/checks.txt``).
- ``make handoff`` wrote all four folders (324 s). Each manifest names commit d215a93 with one
  tracked file changed (``runs/signoff.csv``, which ``--record`` rewrites) and its sign-off verdict
  PASS.
- ``signoff run --release`` **SIGNOFF PASS** on all four (``release_1_1_run/signoff_release.txt``):
  ``d2d_chan`` 29 checks, ``d2d_chan_b`` 30, ``d2d_top`` 30, ``d2d_top_b`` 31, ``lock`` and
  ``record`` among them, nothing open. They ran from 16:46 to 20:10 UTC.
- ``scripts/release_provenance.py``: PROVENANCE PASS, every source input of the ten reports equal
  to d215a93's (``release_1_1_run/provenance.txt``).
- SLVT share (``release_1_1_run/slvt_share.txt``): 36 of 59,274 routed cells at revision A and 36
  of 59,403 at revision B, 0.06% each.

The run does not meet what release 1.1 needs: ``make checks-b`` fails. The release is not made
from it, and the run is not started again for another draw.


Where the run leaves T19
------------------------

The release run's partition is not R12. Synthesis, floorplan and placement came out byte for byte
as R12's (``1_synth.odb``, ``3_pdn.odb``, ``4_place.odb``). The clock tree stage's database
(``5_1_cts.odb``) differs from R12's in four instances, each in its orientation alone: the hold
buffers ``hold8809``, ``hold8942`` and ``hold9032`` (MX against R180) and ``u_rx_check/_2526_``
(MY against R0), at the same locations and masters. The stage ends with ``optimize_mirroring``
(``flow/d2d_chan/cts.tcl``); its log is R12's line for line but one: both runs mirrored 19,454
instances from a legalized HPWL of 329,809.2 um, and ended at 326,029.4 um here against
326,029.2 um in R12. The placement stage's mirroring (17,182 instances) repeated exactly. A third
run of the stage after the release run, from a copy of the release run's ``4_place.odb`` (8
threads, 92 s), gave a third result: 19,455 instances mirrored, HPWL 326,029.8 um, one more hold
buffer (``hold8792``) turned than in the release run and five instances unlike R12's
(``release_1_1_run/cts_difference.txt``). So ``optimize_mirroring`` at the end of the clock tree
stage does not repeat on this machine at eight threads, from the same database, the same scripts
(the stage stamps' hashes) and the same binary. Every instance that differs keeps its master and
location and changes only between the two orientations of its row; why the step turns them one
way in one run and the other way in the next was not traced into OpenROAD.

Every later stage is therefore another draw:

- The global route's report and its wire length (473,985 um) equal R12's; the detailed route
  differs (612,855 vias against 612,044, 0 violations in both).
- The fix stage read setup 6.9 ps before and 14.9 ps after 6 SLVT swaps at SS (R12: 8.9 and
  11.7 ps after 11 swaps), hold 5.4 ps at FF (R12 5.0 ps).
- ``d2d_chan``'s sign-off figures lie within 0.2 ps of R12's (table below).
- Revision B's ECO added the same 132 cells, moved none, removed the same 3 and put the
  synchronizer on the same leaf, ``clknet_leaf_277_clk_link_regs``. Its own timing read setup
  +17.4 ps at SS before any swap (T19's: -4.9 ps before, +18.9 ps after 22 SLVT swaps), so it
  swapped none. The ECO takes every signal wire off and routes the partition again on revision A's
  guides (``eco/rev_b.tcl``), so revision B's wires are a draw of their own in every build.
- The top's stages up to its clock tree (``cts.odb``) came out byte for byte as T18's; its repair
  stage, which reads the partition's views, differs from there on.

Figures side by side
--------------------

The release run against T19, the build it follows (R12, revision B's second ECO on R12, T19 on
them; ``release_1_1_run/figures.txt`` and ``figures_t19.txt``, both from
``scripts/release_figures.py``; wire and vias from the sign-off reports):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (d215a93)
     - T19 (02bbb52, 7457fac)
   * - ``d2d_chan`` setup / hold
     - +11.3 / +3.4 ps
     - +11.3 / +3.6 ps
   * - ``d2d_chan`` slew, worst corner
     - 286.1 ps at FF (89.4%)
     - 286.2 ps at SS (89.4%)
   * - ``d2d_chan`` wire, vias
     - 380,973 um, 612,855
     - 380,937 um, 612,044
   * - replay loop, revision A (flow, SS)
     - 150.4 ps
     - 148.7 ps
   * - revision B's ECO
     - 132 added, 0 moved, 3 removed, 0 to SLVT
     - 132 added, 0 moved, 3 removed, 22 to SLVT
   * - ``d2d_chan_b`` setup / hold
     - +8.2 / +3.6 ps
     - +14.0 / +3.7 ps
   * - ``d2d_chan_b`` slew, worst corner
     - 318.2 ps at FF (99.4%)
     - 280.1 ps at SS (87.5%)
   * - ``d2d_chan_b`` clock slew at TT
     - 47.8 ps
     - 48.1 ps
   * - top hold buffers (repair; final)
     - 17,547; 17,545
     - 17,539; 17,537
   * - buffers the top's ECO removed
     - ``hold14072`` (P0), ``hold14076`` (P3)
     - ``hold14072`` (P0), ``hold14073`` (P2)
   * - ``d2d_top`` setup / hold
     - +8.6 / +6.0 ps
     - +5.7 / +6.6 ps
   * - ``d2d_top_b`` setup / hold
     - +11.1 / +6.0 ps
     - +9.1 / +6.6 ps
   * - ``d2d_top`` slew, worst corner
     - 273.1 ps at SS (85.3%)
     - 277.3 ps at SS (86.7%)
   * - flat window, revision A: setup SS / hold FF
     - +12.2 / +29.6 ps
     - +12.3 / +24.6 ps
   * - flat window, revision B
     - +14.3 / +28.7 ps
     - +14.7 / +23.3 ps
   * - ``clk_link`` insertion at SS, A / B
     - 587.3 / 588.4 ps (listed)
     - 587.0 / 588.1 ps (listed)
   * - ``clk_ring`` skew SS / FF, revision A
     - 59.9 / 77.4 ps
     - 61.2 / 79.6 ps
   * - ``clk_ring`` skew SS / FF, revision B
     - 59.8 / 77.3 ps
     - 61.5 / 79.8 ps
   * - IR drop added, VDD / VSS
     - 2.621% / 2.660%
     - 2.620% / 2.660%
   * - ``make checks`` / ``make checks-b``
     - PASS / FAIL (revision B's slew band)
     - PASS / PASS
   * - SLVT share, A / B
     - 36 / 36 cells
     - 41 / 63 cells

Revision B's slew at FF
-----------------------

``d2d_chan_b`` passed sign-off with its worst slew at FF 318.2 ps on ``u_tx_build/_5912_/B``,
99.4% of the 320 ps limit (T19's revision B: 275.3 ps, 86.0%). That misses the guard band of 95%
(``scripts/guard_bands.toml``) by 14.2 ps. The pin is one of the 96 sinks of
``u_tx_build/net1897``, which ``u_tx_build/place1897`` (BUFx10) drives from (38.02, 9.72) um to
the skid multiplexer's AND4 cells as far west as x = 15.2 um. ``scripts/net_slew.tcl`` at FF on
sign-off's extraction of each revision (``release_1_1_run/net_slew_A.txt``, ``net_slew_B.txt``,
``net_slew_t19_B.txt``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Driver's transition
     - Worst sink
     - Sinks over 304 ps (95%)
     - Wire capacitance
   * - Release run, revision A
     - 20.6 ps
     - 286.1 ps (``_5832_/B``)
     - 0
     - 18.30 fF
   * - Release run, revision B
     - 17.9 ps
     - 318.2 ps (``_5912_/B``)
     - 35
     - 17.83 fF
   * - T19, revision B (on R12)
     - 22.6 ps
     - 275.3 ps (``_5832_/B``)
     - 0
     - 17.45 fF

The pins and the cells are the same in all three, and in each the net holds the partition's worst
slew at FF; its far end moves by 43 ps from one route to the next. The driver's own transition is
about 20 ps in all three; the rise to 275 to 318 ps comes along the wire to the western cluster,
with the same pins and about the same wire capacitance (lowest in T19's revision B). Revision B's ECO routes every signal wire again on revision A's
guides, so this net's route is new in revision B. Its length by layer does not explain the figure
(``scripts/def_net_layers.py`` on each DEF, ``release_1_1_run/net_layers.txt``): 106.2 um here at
revision A and 106.9 um at revision B (M2 41.7 and 44.8 um, M4 13.7 and 11.3 um), and T19's
revision B, with the most M2 (48.1 um), has the lowest slew. What differs is how the route branches
to the western cluster, which was not analysed further. The ECO judges setup and hold on its own
extraction and reads no slew (``eco/rev_b.tcl``), so nothing in the flow looks at this figure
before sign-off. This is the weakness that R10 found
(the skid multiplexer's high-fanout nets cross the slew limit after a small change beside them,
runs/r10_chan_hold.rst) and that release 1.0's rebuild showed at 321.1 ps on
``u_tx_build/_5930_/A2``.

Step times
----------

.. list-table:: Steps of ``make signoff`` (``scripts/signoff_all.sh``), seconds
   :header-rows: 1

   * - Step
     - Release run
     - Release 1.0's second invocation (8118bd2)
   * - ``route-chan`` (from synthesis)
     - 3,183
     - 2 (current); 2,947 in the first
   * - ``signoff-chan``
     - 1,096
     - 1,071
   * - ``top-final`` (from synthesis)
     - 3,303
     - 0 (current); 2,024 in the first
   * - ``eco``
     - 4,343
     - 3 (current); 3,806 in the first
   * - ``signoff-chan-b``
     - 932
     - 1,124
   * - ``top-b``
     - 1,191
     - 1 (current)
   * - ``top-eco``
     - 1,841
     - 1,623
   * - ``signoff-top``, ``signoff-top-b``
     - 2,502, 2,509
     - 2,729, 2,726
   * - ``checks``, ``checks-b``
     - 1,849, 1,854 (FAILED)
     - 2,050, 2,044
   * - ``handoff``
     - 324
     - 343

The ``--release`` runs took 1,052 s (``d2d_chan``), 958 s (``d2d_chan_b``), 2,487 s (``d2d_top``)
and 2,447 s (``d2d_top_b``), the tops' beside ``make checks`` and ``make checks-b``.

Pictures
--------

- ``release_1_1_run/d2d_chan_final.png``: the flow's picture of the routed partition,
  ``build/d2d_chan/reports/6_3_final.png`` of this run.
- ``release_1_1_run/d2d_top_final.png``: the routed top after its ECO, drawn from this run's
  ``build/d2d_top/final.odb`` by ``flow/d2d_top/image.tcl`` (``TOP_DIR`` a folder with a link to
  that database, ``TOP_IMAGE_STAGE=final``, ``openroad -gui`` offscreen), as a separate command
  after the run. The flow's own ``build/d2d_top/reports/final.png`` (17:22 UTC) shows the final
  stage before the top's ECO: ``top-eco-final`` makes the picture with ``-o`` on ``final.odb``
  (``flow/d2d_top/top.mk``), which holds the database as old, so the picture is not drawn again.
  The ECO removed two hold buffers, which the picture's scale does not show. The same holds for
  the pictures of T18 and T19.

Open after this run
-------------------

- Revision B's slew band at FF: 318.2 ps against 304 ps, no attempt yet (``signoff/pending``,
  ``make-checks-b:guard_bands:d2d_chan_b-slew-FF``). The causes to work on are in the ECO (it
  routes every signal wire again and reads no slew) and in the partition (one BUFx10 drives the
  96 sinks of ``u_tx_build/net1897`` over 23 um). Release 1.1 needs one more release run after
  that.
- ``optimize_mirroring`` at the partition's clock tree stage does not repeat from one run to the
  next, so no build reproduces R12 or this run's partition exactly, on this machine or another.
- ``build/d2d_top/reports/final.png`` is drawn before the top's ECO (Pictures).
- The views against the flat layout: ``make check-view-vs-flat view_flat_dir=build/view_vs_flat_release``
  after the run, on its views: VIEW VS FLAT FAIL, 6,172 pin checks (3,372 setup at SS, 2,800 hold
  at FF) more than 1 ps easier on the views, at most 2.2 ps and 1.7 ps, as in T19 (5,698)
  (``release_1_1_run/view_vs_flat.txt``; ``signoff/pending``).
- The rest stays as the README's open list gives it (T19's record and the release 1.1 record).
