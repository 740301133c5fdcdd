Release 1.0: ``make signoff`` from a fresh clone
================================================

Commands
--------

- A fresh clone of commit 0314790 into ``/var/cache/edisto-d2d/release_clone``, ``build`` a link
  to an empty folder, ``HOME`` an empty folder, then ``/usr/bin/time -v make signoff``
  (03:12:43 UTC, 2026-12-26). The flows pin their threads (8 for the partition, 4 for the top and
  the ECOs) and each sign-off run has 5 jobs (``signoff_jobs``).
- At 04:21:53, while the steps ``eco`` and ``top-final`` ran, the clone was fast-forwarded to
  cfc2cc0, which adds the top bench's checks of record "B, top survivors" and documents only
  (``tb/d2d_top_tb.sv``, ``doc/``, ``runs/``). No step that had run or was running reads those
  files: the partition's sign-off reads ``tb/d2d_chan_tb.sv`` and the shared bench files, which
  cfc2cc0 leaves alone.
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
- ``python3 scripts/release_provenance.py /work/release build/signoff*/*/report.json``: every
  source input that each sign-off report lists has the content of commit 8118bd2.

Outcome
-------

Every step of the second ``make signoff`` passed (7,875 s): SIGNOFF PASS for ``d2d_chan`` (27
checks), ``d2d_chan_b`` (28), ``d2d_top`` (28) and ``d2d_top_b`` (29), with ``lock`` and ``record``
N/A in that clone; CHECKS PASS for ``make checks`` and ``make checks-b``; ``make handoff`` wrote the
four folders. ``signoff run --release`` then passed on all four: ``d2d_chan`` 29 checks,
``d2d_chan_b`` 30, ``d2d_top`` 30, ``d2d_top_b`` 31, ``lock`` and ``record`` among them, nothing
open. ``signoff/pending`` is empty. The top's mutants: 50 caught, 2 equivalent, none surviving, at
both revisions.

The run reproduces the earlier runs exactly. Each level's routed DEF and the partition's
synthesis netlist equal R8's, revision B on R8's and T15's (``cmp``), and each GDS equals theirs
record by record with the write dates set aside (``scripts/gds_same.py``;
``release_1_0/same_as_earlier_runs.txt``); all of the partition's reports under
``build/d2d_chan/reports`` but the run-time and memory reports are byte for byte R8's. The top,
rebuilt here from synthesis, has T14's placement (the ``placed.odb`` of T15, which kept it, has the
same md5) and T15's clock tree; the top's ECO removed the same hold buffer (``hold13863``) and
added the same two buffers as T15's.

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
   * - ``route-chan``
     - 2,947
     - 2 (current)
   * - ``signoff-chan``
     - 1,017
     - 1,071
   * - ``top-final``
     - 2,024
     - 0 (current)
   * - ``eco``
     - 3,806
     - 3 (current)
   * - ``signoff-chan-b``
     - 1,077
     - 1,124
   * - ``top-b``
     - 125
     - 1 (current)
   * - ``top-eco``
     - 82, FAILED (below)
     - 1,623
   * - ``signoff-top``, ``signoff-top-b``
     - stopped
     - 2,729, 2,726
   * - ``checks``, ``checks-b``
     - not reached
     - 2,050, 2,044
   * - ``handoff``
     - not reached
     - 343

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

Open after this run
-------------------

- One ``make signoff`` from an empty build folder on 8118bd2 or later has not been run; this run is
  a fresh clone's first ``make signoff`` to the top's ECO and a second one on the fix, which reused
  the built levels.
- ``lock`` was N/A in ``make signoff``'s own sign-off runs, since the clone had no locked limits
  beside it; the ``--release`` runs compared and passed it.
- The open items of the README stand: the insertion's 7.4 ps over the 580 ps planned, the narrow flat
  window on ``fab_tx_valid``, the partition views without on-chip variation, the clocks' coupling to
  P5, revision B's 46 unread SPEF names, and the cut-down message model.
