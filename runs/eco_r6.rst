Revision B ECO on R6, first patch
=================================

Command: ``eco/rev_b.tcl`` on R6's ``6_final.odb``, commit 8ca929e (doc/eco.rst), through global
and detailed route. Outcome: the global-routed result passes sign-off's ``equiv``, ``frozen`` and
``rtl``, misses timing on global-route estimates, and the detailed route stopped with DRT-1231. No
report excerpt of this run is kept; its figures are those of this record.

Tool lines
----------

None kept.

Diagnosis
---------

The patch added 114 cells, three flops and 13 repair buffers, moved none and removed two. The
replay loop then misses by 83.0 ps and the worst path by 120.7 ps on global-route estimates,
through revision A's ``next_read`` carry chain and the ``accept_hold`` path into
``u_tx_build/ready_q``. The detailed route stopped with DRT-1231.

Fix that followed
-----------------

On commit 54df95f the patch forms the skip from registers alone, off ``next_read``'s carry chain,
with one gate for each late net of revision A, and its cells are placed at their neighbours' mean
(doc/eco.rst). The same global-route run on R6 followed (eco_r6_skip.rst).

Figures
-------

Slack at SS on global-route estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8ca929e
     - 54df95f
   * - replay loop slack (ps)
     - -83.0
     - +59.5
   * - worst slack (ps)
     - -120.7
     - +43.1
   * - cells added / moved / removed
     - 114 patch cells, three flops and 13 repair buffers / 0 / 2
     - 134 / 0 / 3
   * - ``equiv``, ``frozen``, ``rtl``
     - pass
     - pass
   * - detailed route
     - stopped with DRT-1231
     - not run
