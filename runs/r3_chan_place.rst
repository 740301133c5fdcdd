R3: the partition placed after the timing fix
=============================================

Command ``make place-chan`` with 8 threads, on the partition RTL of commit 045ba07 (R2's timing
fix and the ring segment's buffer rewrite) and the flow as committed in 9ff8c20, whose
macro-row and detailed-placement stages were changed to fix R2's DPL-0004 and were in the working
tree when the run started. Outcome: detailed placement and global route, timing met, the replay
loop at 103.2 ps on global-route parasitics against 120 ps. All files in ``r3_chan_place/`` come
from this one run.

The core is 146.7 x 122.0 um with bands of 76.8, 28.0 and 17.3 um; after placement the lane band,
macro row and flit band are 49.6%, 41.0% and 44.4% full (``4_place_summary.txt``). Setup slack is
+46.6 ps on placement parasitics and +18.8 ps on global-route parasitics, with no failing endpoint
(``4_place_route_summary.txt``, ``worst_path_route.txt``). Global routing has no
overflow (``global_route_congestion.txt``). The congestion map (``4_place.png``,
``4_macro_row.png``) is densest over the macros, where only M5 and M6 are free, and in the
channels beside their pin edges; none of it overflows. The sixteen ``clk_link`` chains hold 604
or 605 flops each and the ``clk_ring`` chain 272 (``scan_chains.txt``).

Tool lines
----------

``r3_chan_place/4_place_summary.txt``::

  utilization lane 49.6%
  utilization macro 41.0%
  utilization flit 44.4%
  worst setup slack 46.6 ps
  total negative slack 0.0 ps
  cell area 8017.5 um2, lane band cells 5312.5 um2, macros 936.3 um2
  core 146.718 x 122.040 um, die 148.878 x 124.200 um

``r3_chan_place/4_place_route_summary.txt``::

  stage 4_place_route, mode func, corner SS
  worst setup slack 18.8 ps

``r3_chan_place/replay_loop.txt`` and ``replay_loop_route.txt``::

  replay loop worst setup slack 121.4 ps (revision A needs 120 ps)
  replay loop worst setup slack 103.2 ps (revision A needs 120 ps)

``r3_chan_place/global_route_congestion.txt``::

  Total          3083356        595388           19.31%             0 /  0 /  0

Diagnosis
---------

The replay read-pointer loop has 121.4 ps of slack on placement parasitics but 103.2 ps on
global-route parasitics, below the 120 ps that revision A must keep (``replay_loop.txt``,
``replay_loop_route.txt``). The path runs from ``u_rx_check/rx_seq`` through the NAK window check
to ``raddr_in``; the macros' address pins sit on their west edges while the retry logic lies in
the flit band south of them.

Fix that followed
-----------------

Run R5 holds the loop's endpoints to 150 ps of slack while ``repair_timing`` runs
(``tighten_replay_loop`` in ``flow/d2d_chan/common.tcl``) and removes the constraint before any
report (r5_chan_loop.rst).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, with 5% derates, the replay macros'
10% derate and 27 ps of setup uncertainty, on placement parasitics with ideal clocks unless the
row says global-route parasitics. R5 started from the placement of the partition floorplan
document's run record (flow of commit d2f08a8, one run after R3), not from R3.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - WNS (ps)
     - +46.6 (+18.8 on global-route parasitics)
     - +41.8 (+10.6 on global-route parasitics)
   * - TNS (ns)
     - 0
     - 0
   * - replay loop slack on placement parasitics (ps)
     - 121.4
     - 154.8
   * - replay loop slack on global-route parasitics (ps)
     - 103.2
     - 135.7
   * - global-route overflow
     - 0
     - 0
   * - cells
     - 54,795
     - 54,781
   * - cell area (um2)
     - 8,018
     - not recorded
   * - utilization, lane / macro / flit band
     - 49.6% / 41.0% / 44.4%
     - not recorded
