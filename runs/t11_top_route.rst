T11: dense M7 over the partitions only
======================================

Command ``make TOP_DIR=$PWD/build/t11_top ... final-top`` from T10's synthesis, floorplan and
pins, on the flow of commit eb9f926 with the changes that commit 7f2d363 holds for the grid (the
partitions' macro grid) and the clock gates (three levels), and ``ring_top_lead`` at 10 ps. No
sign-off run. Report excerpts: ``t11_top_route/``.

Tool lines
----------

``t11_top_route/clock_arrival.txt``::

  SS clk_link  partition pins, late: 377.8 376.5 380.2 380.7 375.0 383.0
  SS clk_ring  the top's 2682 registers: earliest 434.3, latest 562.5, mean late 539.9
  FF clk_ring  the top's 2682 registers: earliest 278.2, latest 364.6, mean late 351.1

``t11_top_route/clock_wire_calibration.txt`` (``flow/d2d_top/clock_calibration.tcl``)::

  CAL spef clk_ring ... start->tapA 251.9 tapY->mean 152.7
  CAL spine clk_ring ... start->tapA 189.0 tapY->mean 124.0
  CAL M4 clk_ring ... start->tapA 257.0 tapY->mean 142.4

Diagnosis
---------

With sparse M7 over the strip the ``clk_link`` pins came 8 ps sooner than in T10. The top's
gated and ungated ``clk_ring`` registers now lie together (504.7 to 562.5 ps,
``clk_ring_top_groups_ss.txt``), but as a group 85 ps late at SS and 31 ps at FF against the
partitions' ring registers. The matching estimated every clock wire on the spine's RC, which reads
the top's local clk_ring path (one buffer's wire into the west region, the delay cells and the
tree builder's tree, routed on M2 to M5) 63 and 29 ps fast; M4's RC reads it within 5 and 10 ps.
Setup at SS missed on the flow's extraction as in T10 (``clk_link -10.23``).

Fix that followed
-----------------

Run T12 kept T11's clock tree and gave hold repair a 20 ps setup margin. Run T13 matches the top's
clk_ring path with its local part on M4's RC (``split_mean_arrival`` in ``cts.tcl``), 25 ps late
at SS.
