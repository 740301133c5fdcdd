Release 1.1: builds so far (R9 and T16; R11 and T17; R12 and T18; T19) and the release run
==========================================================================================

Release 1.1 is being built and is not released. Its release run, on commit d215a93, has a record
of its own (release_1_1_run.rst) and is summed up at the end of this one. This record gathers its deciding runs so far and
the results of ``make checks`` and ``make checks-b`` on them; each run's own record gives its
commands, tool lines and excerpts (r9_chan_route.rst, t16_top_route.rst). The figures of
``runs/signoff.csv`` are these runs'.

What release 1.1 adds
---------------------

On the frozen RTL: spare cells at both levels (doc/spares.rst), the block's ``VDD`` and ``VSS`` as
pins on its M9 straps (doc/integration.rst, Power), partition views whose input checks carry the
partition's own on-chip variation (``flow/d2d_top/view_variation.tcl``), a hand-off that stops on a
verdict other than PASS and on pins that disagree across LEF, Liberty and netlist, with supplies as
``pg_pin`` groups, and guard bands inside the limits (``scripts/guard_bands.toml``, checked by
``make check-guard-bands`` in both check sets). ``make signoff`` now runs sign-off's routing check
after the partition's route, revision B's ECO and the top's ECO, and routes the top's marked nets
again.

Deciding runs
-------------

- R9, the partition with spare cells and the guard bands (``make route-chan`` on the working tree
  of 1819f44, then ``make signoff`` from commit 61025ae): SIGNOFF PASS with ``lock`` compared, setup
  +14.2 ps, hold +2.6 ps, slew 93.6% of its limit at FF, 59,241 routed cells (r9_chan_route.rst).
- Revision B's ECO on R9, in the same ``make signoff``: 136 cells added, 0 moved, 22 swapped to
  SLVT; ``d2d_chan_b`` SIGNOFF PASS with ``lock`` compared and ``frozen`` against R9 (setup
  +19.4 ps, hold +2.4 ps, slew 91.6% at FF).
- T16, the top on R9 with its M9 supply pins and spare cells, in the same ``make signoff`` (its
  ``top-eco`` step failed on d6b7bbf's slew guard and was run again on 4ec99ec with the steps
  after it; t16_top_route.rst): ``d2d_top`` SIGNOFF PASS (29 checks, ``lock`` compared, LVS with
  the supply pins) and ``d2d_top_b`` SIGNOFF PASS (30 checks); setup +13.8 ps and +6.5 ps, hold
  +6.2 ps; slew at FF 312.5 ps, 97.7% of its limit, on the long-wire repeater ``wire7067`` (the
  top's slew band is missed); sign-off's routing check clean after the top's ECO with no fix round;
  19,291 hold buffers (T15 16,083).

``make checks`` and ``make checks-b``
-------------------------------------

- ``make checks`` on R9 and T16: CHECKS FAIL on the guard bands alone (flat timing passes: boundary
  setup +2.1 ps at SS, hold +28.9 ps at FF; ``clk_link`` insertion 592.1 ps; ``clk_ring`` skew
  78.4 ps at SS and 88.2 ps at FF; ``t16_top_route/checks.txt``).
- ``make checks-b``: CHECKS FAIL, and revision B's flat setup misses the limit by 5.6 ps at P1's
  skid clock gate and by 4.5 ps into P0's ``u_rx_check/out_read_q``
  (``t16_top_route/checks_b.txt``).
- ``make handoff`` wrote all four folders; the top's supplies are ``pg_pin`` groups in its Liberty
  and ``USE POWER``/``USE GROUND`` on M9 in its LEF, and its pin check passes.

This build is not a release candidate.

CI
--

``.ci/run`` (``make ci``) passed on a fresh clone of commit 61025ae (35 min 31 s), then on a fresh
clone of b203fe7 with an empty ``HOME``, 12 steps, 31 min 34 s with the package installation on a
machine loaded by sign-off runs. The commits from b203fe7 to 155c54f change documents, run records
and ``runs/signoff.csv`` only; cc7487f, after them, changes ``rtl/d2d_tx_build.v`` (the skid clock
gates' enable) and adds ``scripts/boundary_trace.tcl``. No CI result of cc7487f is recorded here.

Open after these runs
---------------------

Release 1.0 is signed off only as first routed; release 1.1 is not yet built in one ``make signoff``
from an empty build folder. Seen and not closed:

- One ``make signoff`` from an empty build folder on the release 1.1 commit, in a clone beside the
  locked limits, with every step passing in that invocation, then ``signoff run --release`` on all
  four configurations: not run.
- Guard bands: on release 1.0's sign-off reports ``scripts/guard_bands.py`` finds eight missed. R9
  and revision B on R9 meet the partition's (hold +2.6 and +2.4 ps against +2 ps, slew 93.6% and
  91.6%), but R10 showed that the skid multiplexer's high-fanout nets cross the slew limit after a
  small change beside them, so the partition's slew band is not yet one a rebuild keeps. T16 misses
  the top's slew band (97.7% at FF on ``wire7067``); the top ECO's buffers for pins over 95% failed
  in detailed placement and were taken out (t16_top_route.rst).
- The flat window is the open limit: revision B on R9 and T16 misses flat setup at SS by 5.6 ps
  (P1's skid clock gate, ``fab_tx_valid``) and 4.5 ps (``fab_rx_ready`` into P0's ``out_read_q``);
  revision A keeps +2.1 ps against the 10 ps band. The partition's own setup into the skid gate is
  +40.2 ps (R9); where the rest goes between the partition's budget and the flat layout was not
  traced. Two attempts so far (clock-gate copies; the hold guard behind the fork, which worked for
  ``fab_tx_valid``'s hold and went ahead of the fork on ``fab_rx_ready``): r9_chan_route.rst,
  t16_top_route.rst.
- ``clk_link`` insertion: 587.4 ps at SS at release 1.0 against the 580 ps band; the partition's
  tree ends about 234 ps after its pin with 1,541 registers after 225 ps (R8), and the top's spine
  reaches the partition pins at about 380 ps against the 300 ps planned (design review DR-7). Two
  variants of the partition's tree on R9's placement ended no earlier (t16_top_route.rst).
- ``clk_ring`` skew: the top's own ``clk_ring`` registers spread over 66 ps at SS in T16's
  extraction (435.6 to 501.8 ps, the error log's gates), and the top's tree is matched to the
  partitions on placement parasitics with a 25 ps lead, so a rebuild can shift it (release 1.0's
  rebuild: the top's mean 33 ps earlier, skew 90.5 ps). Two attempts to balance the error log's
  gates on placement parasitics (by levels; by delay cells) were not kept (t16_top_route.rst).
- Views against the flat layout (design review DR-10): the check fails on release 1.0's corrected
  views at 10,399 pin checks; what remains lies in the views (clock edge written at 0 ps slew, one
  clock-to-output arc per output, ``rst_n``'s recovery arcs). The flat check counts the port
  budgets from all registers' mean, sign-off's views from the top's own registers: at sign-off's
  reference release 1.0's flat hold on ``fab_tx_valid[5]`` reads -7.3 ps at FF.
- The two clocks' last stages to P5 run side by side: 7.7 fF of coupling on
  ``clk_link_spine_tree_5_tap_out`` in T15's sign-off extraction
  (``t15_top_route/clock_coupling.txt``); the flow has no crosstalk analysis.
- Bench weaknesses left after the rewind checks (b_top_rewinds.rst): the timer's bounds are as
  tight as the pipeline allows (a timer up to about 12 cycles early passes), no check requires a
  rewind for every valid NAK, and two timer rewinds in a row run only at ``REPLAY_TIMEOUT`` 40.
- Revision B's extraction writes 46 names of ``u_ring_seg/u_ack_skip_sync`` that do not read back
  into its database, so those nets carry no parasitics in revision B's views.
- The protocol model check's message model is cut down to sequence numbers modulo 4 and does not
  reproduce M-6, which a bench run covers (specification, Protocol model check).

Build on commit 42e31a9: R11, revision B on R11, T17
----------------------------------------------------

One ``make signoff`` in the main build folder on commit 42e31a9, from 20:26 UTC on 2026-12-26 to
00:27 UTC on 2026-12-27 (14,424 s), with the partition R11 routed before by ``make route-chan`` (runs/r11_chan_route.rst,
runs/t17_top_route.rst). Every sign-off step passed in that invocation; ``make checks`` and
``make checks-b`` failed on the guard bands alone; ``make handoff`` wrote every folder.

- ``d2d_chan`` SIGNOFF PASS: setup +13.7 ps, hold +3.7 ps, slew 285.3 ps (89.2%), mutants 30 of 30
  and 20 of 20, power 70.91 mW.
- Revision B's ECO: 132 cells added, 0 moved, 3 removed, 24 swapped to SLVT; ``d2d_chan_b`` SIGNOFF
  PASS: setup +7.3 ps, hold +4.5 ps.
- ``d2d_top`` and ``d2d_top_b`` SIGNOFF PASS: setup +27.0 and +27.2 ps, hold +6.8 ps; slew 305.6 ps
  at SS on ``wire7008/A`` (95.5%).
- Flat window met at both revisions: setup +14.3 and +15.2 ps at SS, hold +30.7 and +29.3 ps at FF.
- Guard bands missed: the top's slew at SS, and ``clk_ring`` skew 91.5 ps at SS and 91.7 ps at FF
  (listed after the run); ``clk_link`` insertion 585.5 ps listed.
- CI passed on a fresh clone of 42e31a9 (33 min 56 s), and on a fresh clone of the later flow content
  with the new view writing and the flow files' citations (38 min 39 s).

Build of R12 and T18 (flow of commit c54315d)
---------------------------------------------

``make signoff`` started on commit effe366 at 02:31 UTC on 2026-12-27, in the main build folder,
from synthesis. Its ``route-chan`` and ``signoff-chan`` steps passed. Its ``eco`` step was stopped by
hand three minutes in, in error, and started again by hand (``make signoff-step-eco``); its
``top-final`` step stopped twice at the top (FLW-0022 at the clock tree stage: the views' clock
arcs are tables now, mended in 864ddad; EST-0104 at the route stage, mended in c54315d). The rest
ran by hand in the script's order, each step logged under ``build/signoff_steps`` (runs/r12_chan_route.rst,
runs/t18_top_route.rst):

- ``d2d_chan`` (R12) SIGNOFF PASS: setup +11.3 ps, hold +3.6 ps, slew 286.2 ps (89.4%), mutants 30
  of 30 and 20 of 20, power 70.91 mW.
- Revision B's ECO: 132 cells added, 0 moved, 3 removed, 22 swapped to SLVT; ``d2d_chan_b`` SIGNOFF
  FAIL on ``clocks``: 61.2 ps of clock slew at TT (at most 60 ps) on the new ``meta_q``, on a leaf
  57.6 um from its buffer. Every other check passed: setup +14.7 ps, hold +3.2 ps.
- ``d2d_top`` SIGNOFF PASS: setup +5.7 ps, hold +6.6 ps, slew 277.3 ps at SS (86.7%).
  ``d2d_top_b`` SIGNOFF FAIL on ``levels`` alone.
- ``make checks`` CHECKS PASS: ``clk_ring`` skew 61.2 ps at SS and 79.6 ps at FF, the top's slew band
  met, ``clk_link`` insertion 587.0 ps listed; flat window +12.3 ps of setup at SS and +24.6 ps of
  hold at FF. ``make checks-b`` CHECKS FAIL on the flat check: revision B's insertion 596.4 ps at SS,
  over the locked 595 ps, at the same new register.
- ``make check-view-vs-flat``: 5,698 pin checks fail, the views at most 2.2 ps easier than flat.
- ``make handoff`` failed, as it should on two failed sign-offs (255 s): it wrote ``d2d_chan`` and
  ``d2d_top`` and refused ``d2d_chan_b`` and ``d2d_top_b``. Their folders from T17's hand-off
  (00:23 and 00:27 UTC) were left in ``build/handoff`` beside the new ones; the hand-off does not
  clear a refused level's old folder.
- CI passed on a fresh clone of c80837c (63 min 31 s, beside the build) and of e6c2695 (53 min 55 s).

What the release run still needed after this build: revision B's ECO with the revised leaf rule
through sign-off (``d2d_chan_b`` clocks, revision B's insertion), then a step-by-step build in
which every step passes, then the release run itself.

Build of T19 (commits 02bbb52 and 7457fac)
------------------------------------------

``make signoff`` on commit 02bbb52 at 08:48 UTC on 2026-12-27, in the main build folder. The later
steps ran as separate commands in the script's order on 7457fac, each logged under ``build/signoff_steps``
(runs/r12_chan_route.rst, Revision B on R12, with the revised leaf rule; runs/t19_top_route.rst).

- ``route-chan`` and ``top-final`` built nothing, since their inputs were unchanged. ``d2d_chan``
  (R12) SIGNOFF PASS again, with R12's figures.
- Revision B's second ECO on R12 (revised leaf rule): 132 cells added, 0 moved, 22 swapped to SLVT.
  The synchronizer went on a leaf in reach.

  - The step's ``d2d_chan_b`` run failed ``clocks`` only, on the stale pending row
    ``d2d_chan_b:clocks``.
  - With that row and ``d2d_top_b:levels`` removed, ``d2d_chan_b`` **SIGNOFF PASS**: clock slew
    48.1 ps at TT, setup +14.0 ps, hold +3.7 ps, slew 280.1 ps at SS (87.5%).

- The first ``top-eco`` read T18's ECO result as its start and undid it. Since 7457fac the step
  writes the final stage again from the routed database first. Run again, it gave T18's top, byte
  for byte.
- ``d2d_top`` **SIGNOFF PASS** (setup +5.7 ps, hold +6.6 ps, slew 277.3 ps at SS).
  ``d2d_top_b`` **SIGNOFF PASS** (setup +9.1 ps, hold +6.6 ps), its ``levels`` on
  ``d2d_chan_b``'s PASS.
- ``make checks`` **CHECKS PASS**, T18's lines again: flat window +12.3 ps of setup at SS and
  +24.6 ps of hold at FF; ``clk_ring`` skew 61.2 and 79.6 ps; ``clk_link`` insertion 587.0 ps
  listed.
- ``make checks-b`` **CHECKS PASS**: flat window +14.7 and +23.3 ps; ``clk_ring`` skew 61.5 and
  79.8 ps, under the 80 ps band by 0.2 ps at FF. ``clk_link`` insertion 588.1 ps is listed against
  the 580 ps band, under the locked 595 ps. Its latest register is ``u_bond_mon/e1_block_q[106]``,
  as at revision A.
- ``make check-view-vs-flat``: T18's result, 5,698 pin checks, at most 2.2 ps.
- ``make handoff`` wrote all four folders (378 s), and no file of an earlier build is left in
  ``build/handoff``.
- CI passed on a fresh clone of 7457fac (55 min 32 s, beside the build).

Every sign-off passed, and both check sets pass with each band met or listed. What is left for
release 1.1 is the release run: one ``make signoff`` from an empty build folder, then ``signoff run
--release`` on all four configurations.

The release run (commit d215a93)
--------------------------------

One ``make signoff`` in a fresh clone beside the locked limits, from an empty build folder, from
15:34 to 20:04 UTC on 2026-12-27, then ``signoff run --release`` on the four configurations
(release_1_1_run.rst). Every step ran in that invocation. All four sign-offs passed, with
``--record`` and with ``--release``, and ``make checks`` passed. ``make checks-b`` failed on one
guard band: revision B's slew at FF, 318.2 ps on ``u_tx_build/_5912_/B`` (99.4% of the 320 ps
limit; T19 275.3 ps). ``make handoff`` wrote all four folders. From the same placement, the
partition's clock tree stage mirrored four cells otherwise than in R12, so the partition and
everything after it are another draw than T19's. The record gives both builds' figures side by side
and traces both findings. Release 1.1 is not released.
