B2: function checks of the partition
====================================

Command ``signoff run signoff/d2d_chan.toml --only design,bench,coverage,mutants`` on commit
e388999 with ``rtl/d2d_ring_seg.v`` as in the commit after it. Outcome: passed. No report excerpt
of this run is kept.

Tool lines
----------

None kept.

Diagnosis
---------

Design 14 of 14, bench 16 of 16, coverage 95.3% of lines and 94.6% of branches, mutants 27 of 30
and 18 of 20 caught. The survivors are listed in the run's report (bond monitor priority tree and
unused-bond flag, one steer comparison, the lowest-error pick in the link control, one generator
reset). At the top, the mutant check found that the RTL as Yosys reads it failed a bench run that
passes in simulation: a synthesis and simulation mismatch.

Fix that followed
-----------------

The mismatch was fixed in the ring segment for one construct and left open for the
``autorepair`` run (README, Open).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B2 (e388999)
     - B (240f7ee)
   * - coverage, lines / branches
     - 95.3% / 94.6%
     - 95.0% / 94.0%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
