B: function checks of the top with the link clock monitor
=========================================================

Command ``signoff run signoff/d2d_top.toml --only design,bench,coverage,mutants -j 2`` on commit
61d26bc (the link clock monitor and a stronger top bench). Outcome: passed but for its pending
row, which is removed. No report excerpt of this run is kept.

Tool lines
----------

None kept.

Diagnosis
---------

Design and bench passed (16 of 16, 16.8 s of CPU over the 12 runs), coverage 98.4% of lines and
98.0% of branches, and mutants 26 of 30 and 15 of 20. Newly caught are the map choice's failure
flag, the START's ``heard`` flag and the charge mask. The survivors are single bond counters
(mutants 0, 26, 97, 101, 106), lane 17 of group 5 in channel 2, which carries bits that every
bench payload holds at 0 (9), the monitor's count bit 2 stuck at 0, which zero-delay simulation
cannot tell from a working count and the unit bench ``tb/d2d_top_clk_mon_tb.sv`` catches (15), an
event's timing (96) and ``resp_sent`` in one ring segment (108).

The bond 36 case of the run on e1da2a7 (b_top_e1da2a7.rst) is a bench fault: the package's
``payload()`` holds bits 71:70 at 1 in every payload, and bond 36 under map 18 carries exactly
those bits, so a stuck-at-1 there broke only NAK and START flits and never started a training
until the reverse direction failed as well.

Fix that followed
-----------------

The run now holds bond 36 at 0. ``payload()`` also holds bits 0 to 24, 64 to 81, 94, 95, 128 to
138 and 192 to 195 constant; that weakness of the bench is open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e1da2a7 (before)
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
   * - bench runs
     - not recorded
     - 16 of 16
