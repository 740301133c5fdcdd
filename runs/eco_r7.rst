Revision B ECO on R7, full reroute
==================================

Command ``make eco-chan-b`` on R7 (commit a04b0ed's ``6_3_final``), with the detailed route that
takes off every signal wire and routes the layout again from a new global route (commit d3d50dd).
Then ``signoff run signoff/d2d_chan_b.toml --record -j 12`` with commit a95762d's
``signoff/pending``. Outcome: routed with no violation; SIGNOFF OPEN with 27 checks passed.
Report excerpts: ``eco_r7/``.

Tool lines
----------

``eco_r7/eco_report.txt``::

  start database build/d2d_chan/6_3_final.odb
  cells added 134
  cells removed 3: u_retry/_808_ u_ring_seg/_5527_ u_ring_seg/_5527__5761
  cells moved 0: 
  replay loop setup slack at SS: 149.4 ps before, 18.6 ps after
  worst setup slack at SS: 18.5 ps before, -25.7 ps after

``eco_r7/signoff_summary.txt``::

  signoff run signoff/d2d_chan_b.toml --record -j 12 (make eco-chan-b on R7; commit a95762d's signoff/pending)
  OPEN  electrical   11 of 13 items passed, 153 s
  OPEN  slack        41 of 42 items passed, 162 s
  SIGNOFF OPEN d2d_chan_b (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

``eco_r7/worst_setup.txt``::

  Startpoint: u_rx_check/payload_q[252]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_link)
  Endpoint: u_tx_build/ready_q$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk_link)

Diagnosis
---------

Setup missed by 54.4 ps at SS on one endpoint (``u_rx_check/payload_q[252]`` to
``u_tx_build/ready_q``) and 12 pins of ``u_bond_mon/net3199`` (a BUFx10 driving 94 pins) were up
to 328.8 ps against 320 ps at FF. The new global route had moved nets that the patch does not
touch (doc/eco.rst, Routed on R7).

Fix that followed
-----------------

With commit 6bf0120 the ECO keeps revision A's guides for the nets that it leaves alone, and an
SLVT swap stage turns cells of the failing paths into their twins of the same footprint
(eco_r7_final.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - d3d50dd (this run)
     - 6bf0120, before the swaps
     - 6bf0120, after the swaps
   * - setup at SS, sign-off (ps)
     - -54.4
     - -60.9
     - +26.5
   * - ``u_bond_mon/net3199`` slew at FF
     - 12 pins up to 328.8 ps (limit 320 ps)
     - within the limit
     - within the limit
   * - router violations
     - 0
     - 0
     - 0
   * - sign-off
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL, 27 passed (electrical on its pending row only)
     - SIGNOFF PASS, 29 passed
