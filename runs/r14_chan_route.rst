R14: the partition with the void slots and the RETRAIN mend, and revision B on it
===============================================================================

R14 is the first layout of the RTL of 29a8d4b, which mends the two faults of the run record
"Functional faults: PRBS slots and the RETRAIN event" (`slot_faults.rst <slot_faults.rst>`__). The
machine had been replaced since R13 and T20, whose databases were gone, so the partition was built
from synthesis in a new build folder. It took two builds, each ``make signoff-step-route-chan``
(eight threads), then ``signoff-chan`` and ``eco`` (revision B, now eight threads), then
``signoff-chan-b``. A third build, after the machine was replaced again, ran as ``make signoff``
from an empty build folder: see Build 3.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow and RTL
     - Started at
     - Outcome
   * - 1
     - RTL of 29a8d4b (eco of 4b3db54), flow of 60ad8e7; 02:13 to 04:17 UTC
     - synthesis
     - routed, 0 router markers; sign-off stopped after its drc check with ``clocks`` failed: 68.7 ps of clock slew at TT on ``scan_lockup_16/CLK`` (60 ps allowed)
   * - 2
     - flow of bf2d933: stage ``5_4_clock_far``; 04:53 to 05:55 UTC
     - the new stage, on build 1's detailed route
     - **SIGNOFF PASS** (``d2d_chan``); revision B's ECO routed with 0 markers, stopped before its extraction, SLVT swaps and GDS when work stopped for the hand-off (07:36 UTC)
   * - 3
     - the flow of bf2d933 in ``make signoff`` of da1c337; 2026-12-31, from 03:45 UTC
     - synthesis, in an empty build folder
     - the same layout figures as build 2; ``d2d_chan`` **SIGNOFF PASS**; revision B's ECO finished (25 SLVT swaps); ``d2d_chan_b`` failed ``frozen`` in its first sign-off, and the verdict of its second was never read

Build 1
-------

- Synthesis: 56,263 cells after the scan swap (10,009 flops). Revision B's table was found again on
  this synthesis before the run (`slot_faults.rst <slot_faults.rst>`__, Revision B's patch).
- Global route: no overflow on any layer, 29.3% of the resources used (``r14_chan_route/congestion.txt``).
- Detailed route: 3,696 s at 19.5 GB, 0 markers after its iterations. It ran beside the benches'
  sign-off checks and the fault tests, which took cores from it; R13's took 1,521 s.
- The fix stage swapped 2 cells for hold and none to SLVT; the flow's final report: setup +17.9 ps at
  SS, hold +4.2 ps, replay loop 150.5 ps against the 120 ps needed (``build/d2d_chan/reports``).
- ``signoff run signoff/d2d_chan.toml --record -j 5``: every check that ran passed but ``clocks``
  (``r14_chan_route/build1_signoff.txt``): ``slew/func/TT`` and ``slew/shift/TT``, 68.665 ps on
  ``scan_lockup_16/CLK``, 1 of 10,030 clock pins over 60 ps. The run, revision B's ECO and the top's
  flow, which had started on this database, were stopped.

Diagnosis. The lockup latch at the exit of chain 16 stands by ``scan_out[16]`` on the east edge, 82 um
from its leaf buffer ``clkbuf_split_9_clk_ring``. ``cts.tcl`` gives a sink further than 30 um from its
leaf buffer a buffer of its own, but it looks only at leaves named ``clkbuf_leaf_*``, not at the
halves that its own split makes (``clkbuf_split_*``). In R13 that latch hung on a ``clkbuf_leaf_*``
net. The flow's own TT report read the pin under 60 ps; sign-off's TT extraction, read back into
OpenSTA on the same database, gave 68.66 ps, and the leaf buffer swapped to its SLVT twin 66.49 ps.
A swap cannot mend it: the wire dominates.

Build 2: far clock sinks on the routed layout
---------------------------------------------

``flow/d2d_chan/clock_far.tcl`` (stage ``5_4_clock_far``, between the detailed route and the fill)
applies ``cts.tcl``'s rule to both kinds of leaf: one buffer, ``clkbuf_far_scan_lockup_16`` (the
leaf's BUFx8), beside the latch on the leaf's parent net ``clknet_1_1__leaf_clk_ring``, placed with
every other cell locked. The router then ran on the changed nets alone, incrementally: 53, 14, 14
and 0 markers in four iterations, 1,554 s (``r14_chan_route/5_4_clock_far.txt``, ``.rpt``). The
stages after it ran again: 59,942 cells at the final stage, setup +17.9 ps at SS, hold +4.2 ps,
replay loop 150.5 ps (``r14_chan_route/final_report.txt``). Folding the rule into ``cts.tcl`` waits
for the next build from the clock tree stage, which does not repeat.

``make signoff-step-signoff-chan`` (05:55 to 06:30 UTC): ``d2d_chan`` **SIGNOFF PASS**, 28 checks,
``lock`` compared (``r14_chan_route/signoff_summary.txt``): setup +17.95 ps at SS, hold +2.8 ps at
FF, clock slew at most 46.1 ps, static drop 0.585%, power 71.09 mW, 59,942 cells placed on
18,484 um2, lines 96.3% and branches 95.9%, mutants 100% and 100% of control. ``--record`` rewrote
``runs/signoff.csv``.

Revision B on R14
-----------------

``make signoff-step-eco`` at eight threads (from 05:55 UTC) on R14's ``6_3_final``: the patch of
4b3db54 added 133 cells, removed 3 (``u_retry/_945_``, revision A's accept_hold OR3, and the tie of
``ack_skip_en`` with its buffer) and moved none; the detailed route ended with 0 markers after five
iterations (16,616, 1,774, 937, 21, 0). The ECO's own estimate of the replay loop read 12.3 ps against
the 120 ps that revision A needs (revision B needs it to close in one cycle), before its extraction and
SLVT swaps (``build/d2d_chan_eco/logs/6_routed.log``). The step was stopped at 07:36 UTC, before its
extraction, SLVT swaps and GDS, when work stopped for the hand-off, so ``signoff-chan-b`` has not run:
``d2d_chan_b`` is not signed off on R14.

Build 3: from an empty build folder
-----------------------------------

The machine had been replaced again, and the build folder was empty. ``make signoff`` of da1c337
(RTL of 29a8d4b, patch of 4b3db54, flow of bf2d933; the commits after bf2d933 change run records and
documents only) started from synthesis at 03:45 UTC on 2026-12-31:

- ``route-chan`` passed in 9,763 s (03:45 to 06:28 UTC; detailed route 3,999 s at 19.55 GB). The
  global route's congestion table is line for line build 1's (``congestion.txt``); the stage
  ``5_4_clock_far`` found the same one far sink and wrote the same report
  (``5_4_clock_far.txt``, ``.rpt``), and the final stage's summary equals build 2's
  (``final_report.txt``). Sign-off's routing check of the routed stages passed.
- ``signoff-chan`` (06:28 to 07:10 UTC, 2,535 s): ``d2d_chan`` **SIGNOFF PASS**, 28 checks,
  ``lock`` compared (``r14_chan_route/build3_signoff.txt``), with build 2's figures: setup +17.95 ps
  at SS, hold +2.8 ps at FF, power 71.093 mW, 56,263 cells at synthesis. ``--record`` wrote
  ``runs/signoff.csv`` again with no change.
- ``eco`` passed in 6,538 s at eight threads (06:28 to 08:17 UTC), beside ``signoff-chan`` and the
  top's flow: the same 133 cells added, 3 removed, 0 moved, and the detailed route's counts of
  build 2's ECO (16,616, 1,774, 937, 21, 0). The replay loop read 150.5 ps before the patch and
  12.3 ps after it on the ECO's estimate; the extraction and SLVT swaps took setup at SS from -18.5
  to +19.7 ps with 25 swaps, hold at FF 3.5 ps before and after (``r14_chan_route/eco_b.txt``).
- ``signoff-chan-b``: the first run (08:17 to 08:51 UTC) failed ``frozen``: the configuration's
  exceptions named the cells that the ECO removes on R13's synthesis, and matched none of the three
  that it removes on R14's (``r14_chan_route/build3_signoff_b_first.txt``). Commit d24e169 names
  R14's. The second run, on those exceptions, started at about 08:51 UTC; when its log was last read,
  at 09:19 UTC, every check that had ended had passed, ``frozen`` among them. The machine was
  replaced after that, the build folder with it, and the run's verdict was never read.

``make signoff`` itself was stopped at 06:45 UTC, with its three side-by-side steps running, and the
steps after them ran from a script of the same order but one change: ``top-b`` starts once ``eco``
and ``top-final`` end, beside ``signoff-chan-b`` (as in T20), and ``handoff`` beside the check sets.
The top's steps are recorded in `t21_top_route.rst <t21_top_route.rst>`__.
