Release 1.0: ``make signoff`` from a fresh clone
================================================

Commands
--------

- A fresh clone of commit 0314790 (the release clone), ``build`` a link to an empty folder (the
  release build folder), ``HOME`` an empty folder, then ``/usr/bin/time -v make signoff``
  (03:12:43 UTC, 2026-12-26). The flows pin their threads (8 for the partition, 4 for the top and
  the ECOs) and each sign-off run has 5 jobs (``signoff_jobs``).
- At 04:21:53, while the steps ``eco`` and ``top-final`` ran, the clone was fast-forwarded to
  cfc2cc0, which adds the top bench's checks of record "B, top survivors" and documents only
  (``tb/d2d_top_tb.sv``, ``doc/``, ``runs/``). No step that had run or was running reads those
  files: the partition's sign-off reads ``tb/d2d_chan_tb.sv`` and the bench files that both
  benches use, which cfc2cc0 leaves alone.
- The first ``make signoff`` stopped at step ``top-eco`` (05:35:53, wall 2:23:09): the step's
  timing-only probe of ``d2d_top`` ends SIGNOFF FAIL by design, since it lists what the top's ECO
  mends, and the step took its exit status 1 as an error (below). The steps after it were stopped
  by hand. Commit 8118bd2 fixes the step; the clone was fast-forwarded to it.
- ``make signoff`` again in the same clone and build folder, on 8118bd2 (05:36:28). The partition's
  stages are keyed by their inputs' content and the top's by file dates, so ``route-chan``,
  ``top-final``, ``eco`` and ``top-b`` found their results current (2, 0, 3 and 1 s); every
  sign-off run, the top's ECO, both check sets and the hand-off ran again.
- ``signoff run signoff/NAME.toml --release -j 5 --out build/signoff_release/NAME`` for each of
  the four configurations, in a second clone of the same commit beside the specification's locked
  limits (so that ``lock`` compares them; from the first clone's folder there is nothing to
  compare and ``lock`` is N/A), with ``build`` linked to the same build folder.
- ``python3 scripts/release_provenance.py`` with the clone beside the locked limits as the
  checkout and ``build/signoff*/*/report.json`` as the reports: every source input that each
  sign-off report lists has the content of commit 8118bd2.

Outcome
-------

Every step of the second ``make signoff`` passed (7,875 s): SIGNOFF PASS for ``d2d_chan`` (27
checks), ``d2d_chan_b`` (28), ``d2d_top`` (28) and ``d2d_top_b`` (29), with ``lock`` and ``record``
N/A in that clone; CHECKS PASS for ``make checks`` and ``make checks-b``; ``make handoff`` wrote the
four folders. ``signoff run --release`` then passed on all four: ``d2d_chan`` 29 checks,
``d2d_chan_b`` 30, ``d2d_top`` 30, ``d2d_top_b`` 31, ``lock`` and ``record`` among them, nothing
open. ``signoff/pending`` is empty. The top's mutants: 50 caught, 2 equivalent, none surviving, at
both revisions.

On the machine that built it, the run reproduces the earlier runs exactly. Each level's routed DEF
and the partition's synthesis netlist equal R8's, revision B on R8's and T15's (``cmp``), and each
GDS equals theirs record by record with the write dates set aside (``scripts/gds_same.py``;
``release_1_0/same_as_earlier_runs.txt``); all of the partition's reports under
``build/d2d_chan/reports`` but the run-time and memory reports are byte for byte R8's. The top,
rebuilt here from synthesis, has T14's placement (the ``placed.odb`` of T15, which kept it, has the
same md5) and T15's clock tree; the top's ECO removed the same hold buffer (``hold13863``) and added
the same two buffers as T15's. Built from an empty build folder on a second machine, the
same flow gave other layouts, and only ``d2d_chan`` signed off (Built again from an empty build
folder, below). Release 1.0 is signed off only as it was first routed.

Wall time from the clone to the last ``--release`` run: 03:12:43 to 07:53:22 UTC, 4 h 41 min;
``make signoff`` 2:23:09 (first, to the stop) and 2:11:15 (second); the top's two ``--release``
runs 45 minutes side by side with ``make checks`` and ``make checks-b``. The largest
process took 20.9 GB (``/usr/bin/time -v``, first invocation, which held the detailed routes; the
second's largest took 10.7 GB).

Step times
----------

.. list-table:: Steps of ``make signoff`` (``scripts/signoff_all.sh``), seconds
   :header-rows: 1

   * - Step
     - First invocation (0314790, then cfc2cc0)
     - Second invocation (8118bd2)
     - Rebuild from an empty build folder (9402ae1, second machine, as reported)
   * - ``route-chan``
     - 2,947
     - 2 (current)
     - 2,950
   * - ``signoff-chan``
     - 1,017
     - 1,071
     - 1,123
   * - ``top-final``
     - 2,024
     - 0 (current)
     - 2,249
   * - ``eco``
     - 3,806
     - 3 (current)
     - 4,185
   * - ``signoff-chan-b``
     - 1,077
     - 1,124
     - 1,169, FAILED
   * - ``top-b``
     - 125
     - 1 (current)
     - 128
   * - ``top-eco``
     - 82, FAILED (below)
     - 1,623
     - 2,120
   * - ``signoff-top``, ``signoff-top-b``
     - stopped
     - 2,729, 2,726
     - 2,765, 2,762, both FAILED
   * - ``checks``, ``checks-b``
     - not reached
     - 2,050, 2,044
     - 2,105, 2,115, both FAILED
   * - ``handoff``
     - not reached
     - 343
     - 350

Tool lines
----------

``release_1_0/make_signoff.txt``::

  make signoff: top-eco FAILED in 82 s (see build/signoff_steps/top-eco.log)
  make signoff: 7875 s in all
  make signoff: every step passed

The first invocation's ``top-eco`` log (the probe, before the ECO; as in T15)::

  fail hold/func/FF: -0.001864 ns (at least 0), scan_in[17] to u_err_log.gen_entry[0].entry_q[18]$_SDFF_PP0_/SI
  fail slew/func/FF: 26 pins over; worst load_slew7086/A 0.3389 ns (at most 0.32)
  make[1]: *** [Makefile:176: signoff-step-top-eco] Error 1

``release_1_0/signoff_record.txt`` and ``signoff_release.txt``::

  SIGNOFF PASS d2d_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS d2d_chan_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS d2d_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS d2d_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS d2d_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS d2d_chan_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS d2d_top_b: 31 passed; not applicable: antenna, rebuilt, faults

``release_1_0/checks.txt`` (``make checks``; the same section for ``make checks-b``)::

  boundary setup slack 0.9 ps (SS func)
  clk_link: 58195 registers at SS, insertion 547.7 to 587.4 ps, skew 39.7 ps; latest gen_chan[5].u_chan/u_reset_link/u_first/CLK, ...
  boundary hold slack 6.6 ps (FF func)
  VDD        0.535%     1.796%     2.331%       3.0%
  VSS        0.710%     1.830%     2.540%       3.0%
  CHECKS PASS

``release_1_0/provenance.txt``, ``handoff.txt`` (each manifest names commit 8118bd2 with no tracked
file changed) and ``slvt_share.txt`` (23 SLVT cells of 58,295 in the routed partition, 0.04%; 68 of
58,426 in revision B, 0.12%)::

  PROVENANCE PASS

Diagnosis and fix
-----------------

The step ``signoff-step-top-eco`` of the Makefile ran the two probes (``signoff run ... --only
slack,electrical``) as plain recipe lines. A probe of the routed top before its ECO misses by
design: here, as in T15, one hold endpoint at FF (-1.864 ps, ``scan_in[17]`` into the error log)
and 26 pins over the slew limit at FF, which is what ``flow/d2d_top/eco.tcl`` reads and mends.
signoff exits 1 on SIGNOFF FAIL, so make stopped the step. Commit 8118bd2 lets a probe's exit 1
pass and stops on any other exit (2 for a configuration that cannot be read); ``eco.tcl`` still
stops when a probe left no timing tables (FLW-0050). The step had never run end to end before:
T15's probes were run by hand.

Figures against the README
--------------------------

Every figure of the README's targets table was compared with this run's sign-off reports
(``build/signoff/NAME/report.json``), its checks and its flows' reports: each equals the figure
that the README gave from R8, revision B on R8 and T15, to the last digit quoted. Two rows change
because this run measured more: the top's mutants are 30 of 30 and 20 of 20 at both revisions (T15:
30 and 19, revision B 29 and 19), from the bench checks of cfc2cc0 (record "B, top survivors"); the
partition's SLVT share is now given for the routed layouts (0.04%, revision B 0.12%) beside the
placed figure (0.002%). The README's Run column now names this run.

Cell count
----------

``NUM_CH`` is 6. The partition came out at about 2.2 times its 25,000-cell estimate (the bond
monitor alone has about 30,000 cells: 152 PRBS checkers, 152 12-bit error counters and the
charging logic), so six partitions of about 58,300 routed cells and the top's 35,465 (run T15)
give about 385,000 cells, the nearest that 6 to 8 channels come to 212,000. No function was cut or
padded to change the count.

Placement
---------

The release keeps R7's placement of the partition (R8 kept it) and T14's of the top (T15 kept it).
Placed worst slack at SS on placement parasitics with ideal clocks, the derates and 27 ps of setup
uncertainty (``make placed-slack``, ``scripts/placed_slack.tcl``;
``t7_top_route/placed_slack.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - ``func``
     - ``shift``
     - Run
   * - ``d2d_chan``
     - 54,678
     - +42.5 ps
     - +375.7 ps
     - R7
   * - ``d2d_top``
     - 11,505 logic, 6,815 port buffers, 232 repair, 7,972 taps, 6 partitions
     - +82.3 ps
     - +574.3 ps
     - T7

The partition's bands at placement (``scripts/check_floorplan.tcl`` on R7's ``4_place.odb``, which
R8 keeps): lane band 48.9%, macro row 40.2%, flit band 45.3%, the ECO region near ``d2d_retry``
33.8%; each replay macro's pin channel is 28.3 um. The channels between partitions at the top are
11.88 um (``make check-floorplan-figures``). The replay loop keeps 156.8 ps at placement in
revision A (R7); revision B's loop kept +59.5 ps at global route on R6 and 18.4 ps after the ECO's
route on R8, before its SLVT swaps. Pictures: the placed partition
(doc/images/d2d_chan_placed.png), its macro row with global-route congestion over 80%
(``r3_chan_place/4_macro_row.png``), the routed run's global-route usage around the macros
(``r8_chan_route/5_2_congestion.png``), the routed partition with R8's clock tree
(``r8_chan_route/6_3_final.png``, also doc/images/d2d_chan_routed.png), and the placed and routed
top (``t7_top_route/placed.png``, ``t15_top_route/final.png``, T15's routed layout before its ECO).
Worst paths: ``r3_chan_place/``, ``r7_chan_route/worst_setup.txt``, ``t15_top_route/``
(``worst_setup_ss.txt``, ``worst_hold_ff.txt``, ``flat_worst_setup_ss.txt``), and the clock
arrivals of run T15 in ``clock_arrival.txt`` and ``flat_check.txt`` there.

RTL freeze
----------

The RTL is frozen at commit 9e5689c, whose last change turned the order of the scan chains
through the partitions at the top, from a sign-off report (run T6, ``output_setup/shift/SS``;
t6_top_route.rst). From then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. Revision B's RTL is ``eco/rev_b.patch`` on that RTL.

CI
--

``.ci/run`` (``make ci``) passed on a fresh clone of commit 8ff12f3 (846 s), before this run, and
on a fresh clone of 5b1019b, the commit of this record (14 min 23 s). Later CI runs:
release_1_1.rst.

Built again from an empty build folder
--------------------------------------

Release 1.0 is signed off only as it was first routed. Its sign-off holds for the layouts of this
run, which equal R8's, revision B on R8's and T15's. It does not hold for what the same flow built
from an empty build folder on a second machine: there only ``d2d_chan`` signed off.

The rebuild was made on a second machine of the project's kind (15 cores, 48 GiB), not on this
one. It is reported with its excerpts, copied as reported: the rebuild's excerpts,
``release_1_0/rebuild_from_empty.txt``. Command: ``make signoff`` from an empty build folder on
commit 9402ae1, in a fresh clone with the locked limits beside it and ``HOME`` empty, 08:29 to
12:52 UTC on 2026-12-26 (``real 263m2.584s``, 4 h 23 min; 15,782 s of steps, table above).
Commit 9402ae1 differs from 8118bd2 only in the README, documents, run records and the two
release record scripts, none of which ``make signoff`` runs (``git diff --stat 8118bd2 9402ae1``),
so it ran the flow of release 1.0. ``make signoff`` ended with five failed steps::

  make signoff: failed: signoff-chan-b signoff-top-b signoff-top checks checks-b

.. list-table:: Release 1.0 and the rebuild
   :header-rows: 1

   * - Item
     - Release 1.0 (this record)
     - Rebuild (second machine, as reported)
   * - ``d2d_chan`` sign-off
     - SIGNOFF PASS: 27 checks (``--record``), 29 (``--release``)
     - SIGNOFF PASS: 28 checks, ``lock`` compared and passed
   * - ``d2d_chan`` setup, hold, power (sign-off)
     - +30.0 ps, +1.3 ps, 70.815 mW (README)
     - +28.7 ps, +0.8 ps, 70.811 mW
   * - partition global route, total wire (``5_2_global_route.log``)
     - 470,416 um (R8, ``r8_chan_route/global_route_usage.txt``)
     - 470,416 um
   * - partition fix stage (``6_2_fix``): cells swapped to ``HB2xp67``; worst setup, hold
     - ``input3792``, ``input3793``, ``input3784``; 30.0 ps, 2.6 ps (R8)
     - ``input3792``, ``input3793``, ``input3781``; 28.7 ps, 1.7 ps
   * - partition ``clk_link`` tree at ``6_3_final``, SS, flow's extraction
     - 174.8 to 233.6 ps (R8)
     - 174.8 to 234.0 ps, 59.2 ps of skew
   * - ``d2d_chan_b`` sign-off
     - SIGNOFF PASS: 28 checks (``--record``), 30 (``--release``)
     - SIGNOFF FAIL on ``electrical``: slew at FF in ``func`` and ``shift``, 6 pins over 320 ps;
       worst ``u_tx_build/_5930_/A2`` 321.1 ps, then ``u_tx_build/_5942_/A2`` 320.9 ps
   * - ``u_tx_build/_5930_/A2`` slew at FF, revision A
     - not excerpted
     - 307.9 ps (the rebuild's ``d2d_chan``, pass)
   * - ``d2d_top`` sign-off
     - SIGNOFF PASS: 28 checks (``--record``), 30 (``--release``); setup +12.7 ps, hold +6.4 ps
     - SIGNOFF FAIL on ``routing``: one M6 spacing violation between ``_05892_`` and
       ``clk_ring_spine_top_0_out`` at (19.495, 61.232) um, after the top's ECO, whose detailed
       route reported 0 violations (``DRT-0199``); setup +11.7 ps, hold +6.3 ps
   * - ``d2d_top_b`` sign-off
     - SIGNOFF PASS: 29 checks (``--record``), 31 (``--release``)
     - SIGNOFF FAIL on ``routing`` (the same violation) and ``levels`` (``d2d_chan_b`` failed)
   * - ``make checks``: flat boundary setup at SS in ``func``
     - +0.9 ps, CHECKS PASS
     - -1.0 ps, FLAT TIMING FAIL: ``gen_chan[3].u_chan/u_tx_build/u_skid_gate1/u_icg/ENA``
       -0.95 ps (``SS_func.setup.txt``)
   * - ``make checks-b``: the same
     - +1.4 ps, CHECKS PASS
     - -0.4 ps, FLAT TIMING FAIL
   * - flat boundary hold at FF in ``func``
     - +6.6 ps
     - +9.0 ps
   * - ``clk_link`` insertion at SS, skew
     - 547.7 to 587.4 ps, 39.7 ps
     - 554.0 to 590.8 ps, 36.9 ps
   * - ``clk_ring`` insertion at SS; skew at SS and FF (limit 100 ps)
     - 444.7 to 503.9 ps; 59.3 ps, 63.6 ps
     - 408.7 to 499.2 ps; 90.5 ps, 95.5 ps
   * - mean of the top's 2,682 ``clk_ring`` registers at SS
     - 445.1 ps (T15, ``t15_top_route/flat_check.txt``)
     - 412.4 ps
   * - ``make handoff``
     - 343 s; four folders, each manifest naming a PASS verdict
     - passed in 350 s with three sign-offs failed

The partition's global route reports the same total wire as R8's. After it the layouts differ:
the fix stage swapped another input buffer, and sign-off's wire length reads 3.7817e+05 um against
3.7822e+05 um in this record (``signoff_record.txt``). The excerpts do not say why the detailed
routes differ. On the machine that built release 1.0 the partition's detailed route repeats byte
for byte from one global-route database (route_repeat.rst); what differs between two machines of
one kind was not found.

``make handoff`` passed although three sign-offs had failed. In the hand-off of 8118bd2 and
9402ae1 the step fails only when a folder cannot be written (``handoff/handoff.mk``), and
``handoff/handoff.py`` copies each sign-off run's verdict into ``manifest.txt`` without stopping on
FAIL. The folders of this record's hand-off are
the first build's; each manifest names commit 8118bd2 and a PASS verdict (``handoff.txt``).

Not run here: no ``make signoff`` from an empty build folder has run on this machine; the rebuild's
failures were not reproduced here, and its layouts were not compared with this run's (DEF, GDS)
nor opened. No ``signoff run --release`` ran on the rebuild. Why the top ECO's router counted no
violation where sign-off found the M6 spacing, and what moved the top's ``clk_ring`` registers
earlier, were not diagnosed. Release 1.1, planned and not yet built, replaces release 1.0 with
guard bands, supply pins at the block, views with on-chip variation and spare cells.

Open after this run
-------------------

- Release 1.0 is signed off only as it was first routed (Built again from an empty build folder):
  ``make signoff`` from an empty build folder on 9402ae1, the same flow, on a second machine signed
  off ``d2d_chan`` alone. No ``make signoff`` from an empty build folder has run on this machine.
- The hand-off of release 1.0 writes its folders whatever the sign-off verdicts; only the verdict
  line of each ``manifest.txt`` tells a failed sign-off.
- ``lock`` was N/A in ``make signoff``'s own sign-off runs here, since the release clone had no
  locked limits beside it; the ``--release`` runs compared and passed it, and so did the rebuild's
  ``d2d_chan``.
- The open items of the README stand: the insertion's 7.4 ps over the 580 ps planned, the narrow flat
  window on ``fab_tx_valid``, the partition views without on-chip variation, the clocks' coupling to
  P5, revision B's 46 unread SPEF names, and the cut-down message model.
- Release 1.1 (planned, not built) replaces release 1.0.
