Revision B ECO on R8
====================

Command ``make eco-chan-b`` on R8 (``build/d2d_chan/6_3_final``), with the ECO scripts as they
were for R7 (``eco/rev_b.tcl``, ``eco/rev_b_vt.tcl``) and the flow of commit 9c3d200; 61 minutes,
the detailed route with four threads most of it. Then ``signoff run signoff/d2d_chan_b.toml
--record -j 5``. Outcome: SIGNOFF PASS with 29 checks passed (``frozen`` among them). Report
excerpts: ``eco_r8/``.

Tool lines
----------

``eco_r8/eco_report.txt``::

  start database build/d2d_chan/6_3_final.odb
  cells added 134
  cells removed 3: u_retry/_808_ u_ring_seg/_5527_ u_ring_seg/_5527__5761
  cells moved 0:
  replay loop setup slack at SS: 147.9 ps before, 18.4 ps after
  worst setup slack at SS: 30.0 ps before, -25.8 ps after

``eco_r8/vt_swaps.txt``::

  input 6_routed, SPEF .../build/d2d_chan_eco/6_routed.spef, corners SS FF
  setup at SS: -59.3 ps before, 32.1 ps after (margin 15.0 ps)
  hold at FF: 1.9 ps before, 1.9 ps after (floor 1.9 ps)

``eco_r8/signoff_summary.txt``::

  PASS  frozen       7 of 7 items passed, 152 s
  PASS  slack        42 of 42 items passed, 201 s
  PASS  ir           2 of 2 items passed, 715 s
    ir: 0.53329 % (at most 1); 0.71029 % (at most 1)
  SIGNOFF PASS d2d_chan_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +33.2 ps, hold +1.4 ps, power 70.841 mW.

Diagnosis
---------

The ECO's limits hold on R8 as on R7: 134 cells added against 150, none moved against 400, and
45 cells swapped to SLVT of the same footprint. The two new synchronizer flops hang on
``clknet_leaf_276_clk_link_regs``, a leaf of the register branch that R8 drives from the pin's
net, and the ack-skip enable on a ``clk_ring`` leaf. Revision B's views are written from this
database by ``make abstract-chan-b``; the extraction's 46 names of ``u_ring_seg/u_ack_skip_sync``
still do not read back into the database (README, Open).
