B: function checks of the partition after the link-start fixes
===============================================================

Command ``signoff run signoff/d2d_chan.toml --only design,bench,coverage,mutants`` on commit
240f7ee (the link-start fixes). Outcome: passed. No report excerpt of this run is kept.

Tool lines
----------

None kept.

Diagnosis
---------

Coverage 95.0% of lines and 94.0% of branches, mutants 27 of 30 and 18 of 20, the 12 runs in
8.4 s.

Fix that followed
-----------------

None needed. Run R6 placed and routed this RTL (r6_chan_route.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B2 (before, e388999)
     - B (240f7ee)
   * - coverage, lines / branches
     - 95.3% / 94.6%
     - 95.0% / 94.0%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
