Route repeat: the partition's detailed route twice from one global-route database
===================================================================================

Question: release 1.0, built again from an empty build folder on a second machine of the project's
kind, gave the partition the same global route (470,416 um) and another detailed route (its fix
stage swapped ``input3781`` where R8 swapped ``input3784``; runs/release_1_0/rebuild_from_empty.txt).
Does the detailed route repeat on one machine, and does it depend on the processor's features that
the C library chooses its code by?

Commands, on commit 9402ae1's ``flow/d2d_chan/detail_route.tcl`` (eight threads, as the flow pins),
each in a build folder of its own holding a copy of release 1.0's ``5_2_global_route.odb`` and
``1_synth.v`` from the release build folder:

- ``CHAN_BUILD=build/drt_rep1 openroad -no_init -no_splash -exit flow/d2d_chan/detail_route.tcl``
- the same with ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F`` (glibc 2.41), which makes
  the C library's mathematical functions take their code paths without FMA and AVX2
  (``CHAN_BUILD=build/drt_nofma``)

Outcome
-------

- The first run's ``5_3_detail_route.odb`` equals release 1.0's byte for byte (``cmp``): 0 router
  violations, 58,295 cells, 34 min 44 s on a loaded machine. With one global-route database, one
  thread count and one machine, the detailed route repeats. Release 1.0 itself had already
  reproduced R8's routed DEF from RTL on this machine (runs/release_1_0.rst).
- The second run was killed by the kernel's out-of-memory killer in the router's third pass
  (19.8 GB resident, with another partition route of 18 GB and other sessions running beside it).
  Up to there its violation counts equal the first run's at every step printed (18,188 after the
  first pass, 2,120 after the second, 1,776 at 30% of the third). The question whether the C
  library's code paths change the route is not settled.

What repeats and what does not
------------------------------

- Repeats: every stage on this machine at the flow's pinned thread counts, from RTL to GDS (release
  1.0 against R8, T15 and revision B on R8), and the partition's detailed route from one
  global-route database (this run).
- Does not repeat: the same commit on a second machine of the same kind. Its global route came out
  equal and its detailed route did not; the cause was not found here, since no second machine is at
  hand. A route that passes only as it was first routed is therefore not signed off: the guard bands
  of scripts/guard_bands.toml keep every build that far inside each limit.
