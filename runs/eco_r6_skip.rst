Revision B ECO on R6, the skip from registers
=============================================

Command: ``eco/rev_b.tcl`` on R6's ``6_final.odb`` through global route, commit 54df95f
(doc/eco.rst). Outcome: timing met on global-route estimates; ``equiv``, ``frozen`` and ``rtl``
pass. No report excerpt of this run is kept.

Tool lines
----------

None kept.

Diagnosis
---------

The first patch (eco_r6.rst) missed the replay loop by 83.0 ps and the worst path by 120.7 ps
through revision A's ``next_read`` carry chain. This patch forms the skip from registers alone,
off that carry chain, with one gate for each late net of revision A, and its cells are placed at
their neighbours' mean. The run added 134 cells, moved none and removed three; the loop kept
+59.5 ps and the worst path +43.1 ps on global-route estimates, and sign-off's ``equiv``,
``frozen`` and ``rtl`` passed.

Fix that followed
-----------------

``make eco-chan-b`` on R7, with the detailed route that takes off every signal wire and routes the
layout again from a new global route (commit d3d50dd; eco_r7.rst).

Figures
-------

Slack at SS; on R6 on global-route estimates, on R7 from the ECO's report
(``eco_r7/eco_report.txt``) and from sign-off on the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - on R6, 54df95f
     - on R7, d3d50dd
   * - replay loop slack (ps)
     - +59.5
     - +18.6
   * - worst setup slack (ps)
     - +43.1
     - -25.7 (ECO report), -54.4 (sign-off)
   * - cells added / moved / removed
     - 134 / 0 / 3
     - 134 / 0 / 3
