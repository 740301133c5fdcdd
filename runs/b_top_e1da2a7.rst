Function checks of the top on commit e1da2a7
============================================

Command ``signoff run signoff/d2d_top.toml --only design,bench,coverage,mutants`` on commit
e1da2a7. Outcome: design, bench and coverage passed; mutants failed. No report excerpt of this run
is kept.

Tool lines
----------

None kept.

Diagnosis
---------

Coverage is 98.2% of lines and 97.8% of branches. Mutants failed with 23 of 30 (bar 26) and 15 of
20 (bar 14). The survivors are 12-bit counters of single bonds (mutants 0, 25, 97, 101, 106), a
failure flag in one channel's map choice (1), a restore lane under one repaired map (8), a charge
mask under map 7 (22), the START ``heard`` flag in one channel (21), ``abandon`` in one channel
(31), an event's timing (96) and ``resp_sent`` in one ring segment (108). A trial of the hard-fail
run with bond 36 of channel 3 (group 1, position 17) stuck at 1 failed all four training
attempts, after which the link went down every 360 ``clk_ring`` cycles without starting; the same
position in group 2 trained. That case was not explained in this run, and the run then used
position 11.

Fix that followed
-----------------

Commit 61d26bc: the link clock monitor and a stronger top bench (b_top.rst). The bond 36 case
turned out to be a bench fault, explained there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e1da2a7
     - 61d26bc
   * - coverage, lines / branches
     - 98.2% / 97.8%
     - 98.4% / 98.0%
   * - mutants caught, all (bar 26)
     - 23 of 30
     - 26 of 30
   * - mutants caught, control (bar 14)
     - 15 of 20
     - 15 of 20
