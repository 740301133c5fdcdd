R5: a budget for the replay loop
================================

The run repeated the placement repair and detailed placement of the partition floorplan
document's run record (the flow of commit d2f08a8, one run after R3) from its ``4_2_scan``
database with the scripts of commit d14eaa6, then its global route. Outcome: the replay loop
keeps 135.7 ps on global-route parasitics against 120 ps. Report excerpts: ``r5_chan_loop/``.

Tool lines
----------

``r5_chan_loop/replay_loop_place.txt`` and ``replay_loop_route.txt``::

  replay loop worst setup slack 154.8 ps (revision A needs 120 ps)
  replay loop worst setup slack 135.7 ps (revision A needs 120 ps)

Diagnosis
---------

The placement before this run left the loop into the macros' ``raddr_in`` at 122.6 ps on
placement parasitics and 100.7 ps on global-route parasitics. Its worst path starts at
``u_rx_check/rx_seq``, whose inverter drives 11 loads at 133 ps of slew, and ends in two BUFx3
stages across the macro row. Placement repair had left both alone because the path had positive
slack.

Fix that followed
-----------------

This run is the fix: it holds the loop's endpoints to 150 ps of slack while ``repair_timing``
runs (``tighten_replay_loop`` in ``flow/d2d_chan/common.tcl``) and removes the constraint before
any report, so the reported slack is always the clock's. Run R6 carries it (r6_chan_route.rst).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, with 5% derates, the replay macros'
10% derate and 27 ps of setup uncertainty.

.. list-table:: Before and after the loop budget
   :header-rows: 1

   * - Figure
     - before
     - R5
   * - loop slack on placement parasitics (ps)
     - 122.6
     - 154.8
   * - loop slack on global-route parasitics (ps)
     - 100.7
     - 135.7
   * - worst slack on placement parasitics (ps)
     - +39.1
     - +41.8
   * - worst slack on global-route parasitics (ps)
     - +10.6
     - +10.6
   * - TNS (ns)
     - not recorded
     - 0
   * - global-route overflow
     - not recorded
     - 0
   * - SLVT cells
     - 0
     - 2
   * - cells
     - not recorded
     - 54,781
