R2: registered unit boundaries
==============================

Command ``make place-chan chan_build=build/rtlT/chan chan_rtl_dir=build/rtlT/rtl`` with 8
threads, on the RTL of commit e388999 (R1's timing fix). Outcome: placement repair met timing;
the run stopped at detailed placement with DPL-0004. Report excerpts: ``r2_chan_timing/``.

The fix splits the training decision over two register stages, registers the link control's
outputs, and compares each counter with a registered ``ERR_THRESHOLD`` - 1. The bench figures
did not change.

Tool lines
----------

``r2_chan_timing/4_3_repair_summary.txt``::

  stage 4_3_repair, mode func, corner SS
  cells 54797
  macros 4
  utilization lane 49.2%
  utilization macro 41.1%
  utilization flit 42.8%
  worst setup slack 59.9 ps
  total negative slack 0.0 ps

``r2_chan_timing/replay_loop.txt``::

  replay loop worst setup slack 167.3 ps (revision A needs 120 ps)

``r2_chan_timing/worst_path.txt``::

  Startpoint: u_ring_seg/req_addr_q[3]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_ring)
  Endpoint: u_ring_seg/link_rdata[6]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk_link)
  Path Group: path delay

Diagnosis
---------

Placement repair ended at +59.9 ps with no failing endpoint (``4_3_repair_summary.txt``); the
worst path is now the ring-to-link crossing bound (``worst_path.txt``). The replay read-pointer
loop, from the retry and acknowledgement registers to the macros' ``raddr_in``, has 167.3 ps of
slack against the 120 ps that revision A must keep (``replay_loop.txt``). The run stopped at
detailed placement with DPL-0004 on 236 cells in rows near the macro row, a floorplan fault for
the smaller die.

Fix that followed
-----------------

The macro-row and detailed-placement stages were changed to fix the DPL-0004 (flow as committed
in 9ff8c20); run R3 placed the partition with them (r3_chan_place.rst).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, with 5% derates, the replay macros'
10% derate and 27 ps of setup uncertainty, on placement parasitics with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (before the fix)
     - R2
     - R3
   * - stage reached
     - detailed placement, global route
     - placement repair (4_3)
     - detailed placement, global route
   * - WNS (ps)
     - -110 at 4_3
     - +59.9 at 4_3
     - +46.6 at 4_place (+18.8 on global-route parasitics)
   * - TNS (ns)
     - -42.5
     - 0
     - 0
   * - failing endpoints
     - 927
     - 0
     - 0
   * - replay loop slack (ps)
     - not measured
     - 167.3
     - 121.4 (103.2 on global-route parasitics)
   * - cells
     - 64,387 at 4_3
     - 54,797
     - 54,795
   * - cell area (um2)
     - 8,414
     - 8,018
     - 8,018
