Congestion beside the replay macros
===================================

This page measures routing congestion in the partition ``d2d_chan`` where its four replay macros
stand: in the pin channels west of each macro and over the macros, at global and detailed route.
It covers the final runs: revision A's run R8 (``make route-chan`` on commit 9c3d200, on R7's
placement) and revision B's ECO on it (``make eco-chan-b`` on commit 9c3d200), both signed off
(Runs, R8 and ECO on R8). Run R7 and the ECO on R7 appear only where they explain a decision. The
tables and pictures come from R8's ``build/d2d_chan/6_3_final.odb`` and ``.def`` and the ECO's
``build/d2d_chan_eco/6_final.odb`` and ``.def`` through the scripts in ``doc/gen/``
(``sh doc/gen/regenerate.sh build/h_docs_r8`` with ``USAGE_THREADS=2``, 91 s, run on the working
tree of commit 0314790 with the changes to ``doc/gen/regenerate.sh``, ``channel_summary.py``
and ``scan_table.py`` of the commit that added this sentence); each generated table names its generator, databases, runs and commit in its first line.
The other figures come from the flow's reports and logs of R8 (``build/d2d_chan/reports``,
``build/d2d_chan/logs``) and of the ECO (``build/d2d_chan_eco``) and from sign-off's reports
(``build/signoff/d2d_chan``, ``build/signoff/d2d_chan_b``), each named where it is quoted.

What crosses the macro row
--------------------------

The partition is 148.824 x 124.200 um. From north to south it holds the lane band
(``d2d_lane_steer``, ``d2d_lane_restore``, ``d2d_bond_mon``), the macro row and the flit band (the
protocol units), and the PHY pins lie on the north edge, the fabric pins on the south edge
(Partition floorplan, Bands and Pins). The four ``fakeregfile_64x64`` macros, 8.36 x 28.0 um each,
stand in one row at x 29.376, 66.042, 102.708 and 139.374 um, y 18.384 to 46.384 um (R8's
database, ``regions.txt`` of ``doc/gen/channel_usage.tcl``). Each macro's 208 signal pins are on
its west edge and face a pin channel of 28.3 um that holds the macro's registers and hold buffers.
The macros block M1 to M4, so a signal crosses the row either in a pin channel or on M5 and M6
over a macro.

Three groups of wiring meet there:

- the lane buses: the 288-bit transmit flit from ``d2d_tx_build`` in the flit band to the bond
  output flops of ``d2d_lane_steer`` in the lane band, and the 288-bit receive flit from
  ``d2d_lane_restore`` back to ``d2d_rx_check``. The 304-bit bond buses (``phy_tx_lane``,
  ``phy_rx_lane``) and the bond monitor's 304-bit ``tx_prbs`` and ``rx_raw`` join units of the
  lane band, north of the row;
- the macro data: for each macro 64 bits each of write data, write mask and read data, two 6-bit
  addresses, two enables and two clocks, the 208 signal pins of its LEF, all at its west edge
  (specification, Partition units, ``d2d_replay_buf``);
- the bond monitor's per-lane logic: for each of the 152 bonds a PRBS checker, a 12-bit error
  counter and the charging compare under the receive map (specification, Bond monitor), about
  30,000 cells (README), whose wiring reaches down into the east pin channel.

``doc/gen/channel_wires.py`` classifies every routed net of the DEF by the cells on it (its
docstring gives the rules) and sums its wire inside each region. In run R8 the lane nets take
8,512 um of wire in pin channel 2 (x 74.4 to 102.7 um, the channel east of the centre), the bond
monitor's own nets 9,327 um in pin channel 3, the macro nets 1,597 to 3,499 um in each channel,
and the flit band's logic 9,282 and 17,187 um in pin channels 0 and 1 (last tables of Figures,
below).

What the floorplan does about it
--------------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Setting
     - Source
   * - pin-edge channels
     - macros in R0, pins west, each facing a 28.3 um channel of its own; the last macro flush with
       the core's east edge, so no short row is left beside it
     - Partition floorplan, Macros; ``flow/d2d_chan/macros.tcl``
   * - halos
     - rows end 1.08 um from each macro's west and east edges and 0.54 um from its north and south
       edges; the macro grid's halo is 1.08 um
     - Partition floorplan, Macros; ``flow/d2d_chan/pdn.tcl`` (``macro_halo``)
   * - straps over the macros
     - M5 pairs every 1.08 um over each macro (the core grid's 5.4 um elsewhere), since run R6 read
       1.641% of static drop at the macros against 1%; R8 reads 0.535% on ``VDD`` and 0.710% on
       ``VSS``
     - ``flow/d2d_chan/pdn.tcl`` (``macro_strap_pitch``); Runs, R6; sign-off of R8, check ``ir``
   * - revision B's room near ``d2d_retry``
     - a partial placement blockage at 60% density, 17.2 x 5.7 um, x 76.0 to 93.2 um and y 30.4 to
       36.2 um (block property ``eco_region``), beside the mean of the macros' ``raddr_in`` pins;
       33.8% full at R7's placement, which R8 keeps
     - Partition floorplan, Room for revision B; ``flow/d2d_chan/macros.tcl``; README, Placement
   * - placement
     - global placement routability- and timing-driven at 60% target density; 40.2% utilization in
       the macro row at R7's placement, which R8 keeps
     - ``flow/d2d_chan/global_place.tcl``; README, Placement
   * - global router
     - signals on M2 to M6, clocks on M4 to M6, 0.25 layer adjustment on M2 to M6, which derates
       the resources by 25.63% to 32.16% per layer with the blockages (GRT-0053 of R8)
     - ``flow/d2d_chan/global_route.tcl``; ``build/d2d_chan/logs/5_2_global_route.log``

The straps take their toll: over the macros R8's map reads 85.3% to 87.7% on M5 and 95.1% to 100%
on M2 to M4, which the macros block, and R8's detailed route uses 0.6% to 4.0% of the M5 tracks
there and 27.1% to 32.0% of the M6 tracks over macros 0 to 2 (Figures).

How usage is measured
---------------------

The global router keeps its result with the database. ``doc/gen/channel_usage.tcl`` reads the
database, sets OpenROAD's routing heat map to one layer at a time and dumps its value per gcell
(0.57 um): the share of the layer's tracks taken, in percent, tracks taken by blockages included.
On R8's ``6_3_final.odb`` its map of all layers equals the flow's own
``build/d2d_chan/reports/5_2_congestion.csv`` in all 56,637 gcells (the script checks this and
stops otherwise), so the stored map is the flow's map after its global-route repair. A region's
figure is the mean of the gcells whose centre lies in it. The flow's
``5_2_macro_congestion.rpt`` counts instead every gcell that touches a macro's box grown by 10 um
(4,335 gcells for each of ``u_ram0`` to ``u_ram2``, ``flow/d2d_chan/global_route.tcl``), so its
means are not the regions' of this page. The map's percentages are higher than the router's own
table, which counts wire demand over derated resources: for R8 the whole die reads 60.8% on all
layers in the map and 28.60% in the router's table.

Revision B's database holds a map as well, but it is not R8's map with the ECO's changes: it differs
from R8's in 40,636 of the 56,637 gcells, over the whole die, and its whole-die means are 5.25
points higher on M2 and 6.69 points on M3, although the ECO gave new guides to only the nets whose
pins changed (third table of Figures). The ECO on R7 showed the same (40,541 gcells, 5.35 and 6.72
points; its generated tables as of commit 0314790). The ECO's session counted the layout afresh; why
its counts differ was not traced. For a like-for-like comparison the script also routes each final
placement again (``USAGE_ROUTE=fresh``): it takes every wire off in memory, never writing the
database, and runs the global router with the flow's settings. On R8 that new route reads within 2.5
points of the stored map in every region and layer below, and its table reads 28.94% against the
flow's 28.60% (excerpt in ``runs/r8_chan_route/fresh_global_route.txt``).

The detailed route is read from the DEF by ``doc/gen/channel_wires.py``: the length of every
wire's centre line inside a region, and its track occupancy, that length over the region's track
length on the layer (area over pitch), blockages not taken off. Its whole-die wire per layer
equals the detailed router's own report of run R8 within 1 um (M2 90,155 um against 90,154 um,
M3 165,562 um in both; ``build/d2d_chan/logs/5_3_detail_route.log``).

Run R8
------

Run R8 keeps R7's placement (the stages up to ``4_place`` kept their hashes) and rebuilds the
clock tree with one stage fewer on each branch of ``clk_link`` (Runs, R8); the global route, the
detailed route and the fix stage ran again on the flow of commit 9c3d200. Global routing ended with
no overflow on any layer. The router's table, from its first pass on the clock-tree database
(``build/d2d_chan/logs/5_2_global_route.log``):

.. list-table:: R8 global route, whole die
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - M2
     - 421,655
     - 185,654
     - 44.03%
     - 0
   * - M3
     - 602,058
     - 277,767
     - 46.14%
     - 0
   * - M4
     - 465,450
     - 95,502
     - 20.52%
     - 0
   * - M5
     - 450,570
     - 56,096
     - 12.45%
     - 0
   * - M6
     - 299,832
     - 25,462
     - 8.49%
     - 0
   * - all
     - 2,239,565
     - 640,481
     - 28.60%
     - 0

Within 10 um of each macro the flow's map reads 71.1%, 74.8%, 70.8% and 62.0% on average
(``u_ram0`` to ``u_ram3``) with peaks of 100% (``build/d2d_chan/reports/5_2_macro_congestion.rpt``).
Per region and layer (first table of Figures): the pin channels read 53.8% to 70.1% on all layers,
busiest in channel 2 (70.1%; M3 75.1%, M2 71.8%); M2 and M3 carry the channels, at 57.4% to 74.3%
and 53.6% to 75.1%; M4 stays at 33.6% to 45.9%. The last 2.28 um of the channels, beside the
macros' pins, read 67.4% on all layers, M3 71.7%. No gcell of the die is over 100%; 6 gcells of
the four channels are at 100% on all layers, against 876 on the whole die, most of them over the
macros (187 to 254 each).

On the same placement R7's stored map read the same within 1.0 point in every region and layer
but three: the pin edges' M3 (70.6% in R7, 71.7% in R8) and M5 (58.6% and 56.0%), and the revision B
region's M4 (36.1% and 37.4%) (R7's generated tables as of commit 0314790). R7's router table read
28.62% for the whole die (``runs/r7_chan_route/global_route_usage.txt``).

.. figure:: images/d2d_chan_r8_congestion.png
   :width: 60%

   Run R8: the global router's usage per gcell after the global-route repair, all layers, white 0%,
   yellow 50%, red 100%; macros outlined in black. Made by ``flow/d2d_chan/congestion_image.py``
   in ``make route-chan`` (``build/d2d_chan/reports/5_2_congestion.png``).

The detailed router (``build/d2d_chan/logs/5_3_detail_route.log``) left 18,188 violations after its
first pass, 13,041 of them on M2 and 4,365 on M3, and 2,120, 1,194, 42, 4 and 4 after the next five;
its seventh pass (stubborn tiles) ended with none. It took 25 min 21 s at 8 threads and 19,712 MB at
its peak. ``5_3_route_drc.rpt`` is empty and ``5_3_detail_route.rpt`` reads "router violations 0".
The fix stage after it changed no wire (``6_2_fix.rpt``: three cells swapped, none added). Sign-off
of R8: routing passes with 0 of 59,092 signal nets open, 0 shorts and 0 violations; DRC passes on
258 rules, run on 39 of the die's 195 windows (``build/signoff/d2d_chan/report.json``).

In the detailed route the pin channels' M3 tracks are 24.6% to 47.6% occupied and their M2 tracks
11.7% to 23.3%; beside the pins (the last 2.28 um) M3 reaches 42.3% to 47.8% and M5 31.6% to 37.7%
in channels 0 to 2 (fourth table of Figures); R7's route had 36.3% to 39.6% on M5 there (its
generated tables as of commit 0314790).

Revision B's ECO on R8
----------------------

The ECO added 134 cells, removed 3 and moved none, then took every signal wire off and routed the
whole layout again (59,217 nets) on revision A's guides for the nets it left alone and new guides
from an incremental global route for the nets whose pins changed (Runs, ECO on R8;
``build/d2d_chan_eco/reports/6_routed_eco.rpt``; ``eco/rev_b.tcl``). The script places each new
cell at the mean of the cells it connects to and does not use ``eco_region``: 122 of the 134 cells
lie in pin channel 1, west of ``u_ram1``; the box that holds the central 80% of them, one gcell
added around, spans x 45.6 to 54.9 um and y 29.7 to 37.6 um. None lies in ``eco_region`` (last
lines of Figures).

Revision A's guides are kept because of the first ECO on R7: it took a new global route of the
whole partition, routed clean too, but moved untouched nets, so setup missed by 54.4 ps and
``u_bond_mon/net3199`` broke the slew limit (Runs, ECO on R7, full reroute).

With both placements routed again (second and third tables of Figures), revision B's whole-die
means move by 0.19 points or less per layer. Pin channels 0 and 3 move by 0.5 points or less, pin
channel 2 by 0.5 points or less but for M4, which falls from 46.2% to 44.9%. Pin channel 1 rises
from 64.3% to 65.5% on all layers, M4 from 41.9% to 44.2%, M5 from 41.1% to 42.5%. Around the new
cells (the box of their central 80%) usage rises from 64.0% to 74.0% on all layers, M3 from 71.3%
to 78.6%, M4 from 44.5% to 61.7%, M5 from 36.9% to 49.1%; no gcell there reaches 100%. Over
``u_ram0`` the gcells at 100% go from 185 to 196. A new global route also moves nets far from the
ECO: 20,735 gcells change by up to 30.6 points up and 25.9 down, in both directions across the die
(picture below).

.. figure:: images/d2d_chan_b_congestion.png
   :width: 60%

   Revision B on R8: the global router's usage per gcell from a new global route of the final
   placement (``doc/gen/channel_usage.tcl`` with ``USAGE_ROUTE=fresh``, drawn by
   ``flow/d2d_chan/congestion_image.py``), colours as above.

.. figure:: images/d2d_chan_b_congestion_change.png
   :width: 60%

   Revision B on R8 less run R8, both from a new global route of the final placement, all layers
   per gcell: red a rise, blue a fall, full colour at 20 points; macros outlined in black,
   ``eco_region`` in grey, revision B's cells as black dots (``doc/gen/usage_delta_image.py``).

The detailed router (``build/d2d_chan_eco/logs/6_routed.log``) left 18,403 violations after its
first pass, 13,090 of them on M2 and 4,407 on M3, and 2,203, 1,435, 37, 6 and 6 after the next
five; its seventh pass (stubborn tiles) ended with none, in the first of the script's four attempts
(``6_routed_route_attempt_1.log`` only). It took 52 min 14 s at 4 threads and 20,313 MB at its
peak; ``6_routed_route_drc.rpt`` is empty. The 45 SLVT swaps that follow change no wire
(``6_final_vt.rpt``; ``eco/rev_b_vt.tcl``). Sign-off of revision B on R8: routing passes with 0 of
59,224 signal nets open, 0 shorts and 0 violations; DRC passes on 258 rules on 39 of 195 windows
(``build/signoff/d2d_chan_b/report.json``).

In the detailed route, pin channel 1 holds 3,541 nets against 3,409 in R8; its M4 occupancy rises
from 22.6% to 25.7%, M5 from 12.1% to 14.0%, M6 from 15.4% to 16.9%. The pin edges change by
0.8 points or less on any layer, the other channels and the macros by 0.4 points or less. Whole-die
wire grows by 0.29% (379,331 um against 378,221 um, sign-off's ``routing`` figures).

Figures
-------

.. include:: gen/channel_figures.inc

Open
----

- Why the global-route map that revision B's database holds differs from R8's over the whole die
  was not traced (as on R7); the comparison above rests on a new global route of both placements
  instead.
- The heat map counts blocked tracks as taken and the router's table does not, so the two sets of
  percentages do not compare; no figure here gives free tracks per gcell.
- The regions here take the gcells whose centre lies in them, the flow's
  ``5_2_macro_congestion.rpt`` the gcells that touch its box; the two sets of means do not compare.
- The detailed router reports no place for its intermediate violations, so where its 18,188 and
  18,403 first-pass violations lay is not known.
- Sign-off's DRC deck ran on 39 of 195 windows in each run; the other windows were not checked.
- No run measured the partition's congestion with revision B's patch placed in ``eco_region``.
