Congestion beside the replay macros
===================================

This page measures routing congestion in the partition ``d2d_chan`` where its four replay macros
stand: in the pin channels west of each macro and over the macros, at global and detailed route.
It covers revision A's run R7 (``make route-chan`` on commit a04b0ed) and revision B's ECO
on it (``make eco-chan-b`` on commit 6bf0120), both signed off (Runs, R7 and Revision B ECO); the
final run R8 keeps R7's placement and is summarized from its own reports under Run R8. The
tables come from the routed databases and DEFs through the scripts in ``doc/gen/``
(``sh doc/gen/regenerate.sh``, run on the working tree of commit 4ea0eda); each generated table
names its generator in its first line.

What crosses the macro row
--------------------------

The partition is 148.824 x 124.200 um. From north to south it holds the lane band
(``d2d_lane_steer``, ``d2d_lane_restore``, ``d2d_bond_mon``), the macro row and the flit band (the
protocol units), and the PHY pins lie on the north edge, the fabric pins on the south edge
(Partition floorplan, Bands and Pins). The four ``fakeregfile_64x64`` macros, 8.36 x 28.0 um each,
stand in one row at x 29.376, 66.042, 102.708 and 139.374 um, y 18.384 to 46.384 um (R7's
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
docstring gives the rules) and sums its wire inside each region. In run R7 the lane nets take
8,510 um of wire in pin channel 2 (x 74.4 to 102.7 um, the channel east of the centre), the bond
monitor's own nets 9,326 um in pin channel 3, the macro nets 1,600 to 3,528 um in each channel,
and the flit band's logic 9,300 and 17,224 um in pin channels 0 and 1 (last tables of Figures,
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
       1.641% of static drop at the macros against 1%; R7 reads 0.511% on ``VDD``
     - ``flow/d2d_chan/pdn.tcl`` (``macro_strap_pitch``); Runs, R6 and R7
   * - revision B's room near ``d2d_retry``
     - a partial placement blockage at 60% density, 17.2 x 5.7 um, x 76.0 to 93.2 um and y 30.4 to
       36.2 um (block property ``eco_region``), beside the mean of the macros' ``raddr_in`` pins;
       33.8% full at R7's placement
     - Partition floorplan, Room for revision B; ``flow/d2d_chan/macros.tcl``; README, Placement
   * - placement
     - global placement routability- and timing-driven at 60% target density; 40.2% utilization in
       the macro row at R7's placement
     - ``flow/d2d_chan/global_place.tcl``; README, Placement
   * - global router
     - signals on M2 to M6, clocks on M4 to M6, 0.25 layer adjustment on M2 to M6, which derates
       the resources by 25.6% to 32.2% per layer with the blockages (GRT-0053)
     - ``flow/d2d_chan/global_route.tcl``; ``build/d2d_chan/logs/5_2_global_route.log``

The straps take their toll: over the macros the global router's map reads 85.3% to 87.1% on M5
and 95.1% to 100% on M2 to M4, which the macros block, and R7's detailed route uses 0.6% to 3.4%
of the M5 tracks there and 27.1% to 32.2% of the M6 tracks over macros 0 to 2 (Figures).

How usage is measured
---------------------

The global router keeps its result with the database. ``doc/gen/channel_usage.tcl`` reads the
database, sets OpenROAD's routing heat map to one layer at a time and dumps its value per gcell
(0.57 um): the share of the layer's tracks taken, in percent, tracks taken by blockages included.
On R7's ``6_3_final.odb`` its map of all layers equals the flow's own
``build/d2d_chan/reports/5_2_congestion.csv`` in all 56,637 gcells (the script checks this and
stops otherwise), so the stored map is the flow's map after its global-route repair. A region's
figure is the mean of the gcells whose centre lies in it, as the flow's
``5_2_macro_congestion.rpt`` takes it. The map's percentages are higher than the router's own
table, which counts wire demand over derated resources: for R7 the whole die reads 60.9% on all
layers in the map and 28.62% in the router's table.

Revision B's database holds a map as well, but it is not R7's map with the ECO's changes: it
differs from R7's in 40,541 of the 56,637 gcells, over the whole die, and its whole-die means are
5.35 points higher on M2 and 6.72 points on M3, although the ECO gave new guides to only the nets
whose pins changed. The ECO's session counted the layout afresh; why its counts differ was not
traced. For a like-for-like comparison the script also routes each final placement again
(``USAGE_ROUTE=fresh``): it takes every wire off in memory, never writing the database, and runs
the global router with the flow's settings. On R7 that new route reads within 2.8 points of the
stored map in every region and layer below, and its table reads 28.96% against the flow's 28.62%.

The detailed route is read from the DEF by ``doc/gen/channel_wires.py``: the length of every
wire's centre line inside a region, and its track occupancy, that length over the region's track
length on the layer (area over pitch), blockages not taken off. Its whole-die wire per layer equals
the detailed router's own report of run R7 to the micron (M2 90,271 um, M3 165,502 um).

Run R7
------

Global routing ended with no overflow on any layer. The router's table, from its first pass on the
clock-tree database (``build/d2d_chan/logs/5_2_global_route.log``):

.. list-table:: R7 global route, whole die
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - M2
     - 421,658
     - 186,015
     - 44.12%
     - 0
   * - M3
     - 602,058
     - 277,754
     - 46.13%
     - 0
   * - M4
     - 465,450
     - 95,570
     - 20.53%
     - 0
   * - M5
     - 450,570
     - 56,282
     - 12.49%
     - 0
   * - M6
     - 299,832
     - 25,407
     - 8.47%
     - 0
   * - all
     - 2,239,568
     - 641,028
     - 28.62%
     - 0

Within 10 um of each macro the flow's map reads 71.1%, 74.8%, 70.8% and 61.9% on average
(``u_ram0`` to ``u_ram3``) with peaks of 100% (``build/d2d_chan/reports/5_2_macro_congestion.rpt``).
Per region and layer (first table of Figures): the pin channels read 53.8% to 69.9% on all layers,
busiest in channel 2 (69.9%; M3 75.7%, M2 72.0%); M2 and M3 carry the channels, at 57.3% to 74.6%
and 53.8% to 75.7%; M4 stays at 33.7% to 45.3%. The last 2.28 um of the channels, beside the
macros' pins, read 67.6% on all layers, M3 70.6%. No gcell of a pin channel is over 100%; 9 gcells
of the four channels are at 100% on all layers, against 889 on the whole die, most of them over
the macros (187 to 254 each).

.. figure:: images/d2d_chan_r7_congestion.png
   :width: 60%

   Run R7: the global router's usage per gcell after the global-route repair, all layers, white 0%,
   yellow 50%, red 100%; macros outlined in black. Made by ``flow/d2d_chan/congestion_image.py``
   in ``make route-chan`` (``build/d2d_chan/reports/5_2_congestion.png``).

The detailed router (``build/d2d_chan/logs/5_3_detail_route.log``) left 18,227 violations after
its first pass, 12,948 of them on M2 and 4,416 on M3, and 1,946, 1,225, 60, 3 and 3 after the next
five; its seventh pass (stubborn tiles) ended with none. It took 35 min 34 s at 8 threads and
19.9 GB at its peak. ``5_3_route_drc.rpt`` is empty and ``5_3_detail_route.rpt`` reads "router
violations 0". The fix stage after it changed no wire (``6_2_fix.rpt``: six cells swapped, none
added). Sign-off of R7: routing passes with 0 of 59,284 signal nets open, 0 shorts and 0
violations; DRC passes on 258 rules, run on 39 of the die's 195 windows
(``build/signoff/d2d_chan/report.json``).

In the detailed route the pin channels' M3 tracks are 24.7% to 48.1% occupied and their M2 tracks
11.7% to 23.5%; beside the pins (the last 2.28 um) M3 reaches 40.2% to 47.0% and M5 36.3% to 39.6%
in channels 0 to 2 (fourth table of Figures).

Run R8
------

Run R8 keeps R7's placement and rebuilds the clock tree with one stage fewer on each branch of
``clk_link`` (Runs, R8), so the signal nets and the macro row are R7's and only the routes
differ. This section quotes the flow's own reports of R8; the tables of Figures were not generated
again and stay R7's. The global router ended with no overflow and the whole die 28.60% used
(R7: 28.62%), M2 44.03%, M3 46.14%, M4 20.52%, M5 12.45%, M6 8.49%
(``runs/r8_chan_route/global_route_usage.txt``). Within 10 um of each macro the map reads 71.1%,
74.8%, 70.8% and 62.0% on average (R7: 71.1%, 74.8%, 70.8% and 61.9%;
``runs/r8_chan_route/macro_congestion.txt``), with no gcell of the die over 100%
(``runs/r8_chan_route/5_2_congestion.png``). The detailed router left 18,188 violations after its
first pass and 2,120, 1,194, 42, 4 and 4 after the next five; its seventh pass ended with none,
after 25 min 21 s at 8 threads and 19.7 GB at its peak. Sign-off of R8 passes routing and DRC as
R7's did. Revision B's ECO on R8 routed the whole layout again as on R7, with no violation left
(Runs, Revision B ECO on R8).

Revision B's ECO
----------------

The ECO added 134 cells, removed 3 and moved none, then took every signal wire off and routed the
whole layout again on revision A's guides for the nets it left alone and new guides from an
incremental global route for the nets whose pins changed (Revision B ECO, Routed on R7;
``build/d2d_chan_eco/reports/6_routed_eco.rpt``). The script places each new cell at the mean of
the cells it connects to and does not use ``eco_region``: 122 of the 134 cells lie in pin channel 1,
west of ``u_ram1``; the box that holds the central 80% of them, one gcell added around, spans
x 45.6 to 54.9 um and y 29.7 to 37.6 um. None lies in ``eco_region`` (last lines of Figures).

With both placements routed again (second and third tables of Figures), revision B's whole-die
means move by 0.19 points or less per layer, and its pin channels 0, 2 and 3 by 0.9 points or
less. Pin channel 1 rises from 64.4% to 65.5% on all layers, M4 from 41.8% to 44.2%, M5 from 41.4%
to 43.0%. Around the new cells (the box of their central 80%) usage rises from 63.7% to 73.8% on
all layers, M3 from 69.3% to 79.0%, M4 from 42.4% to 60.9%, M5 from 36.0% to 47.8%; no gcell there
reaches 100%. A new global route also moves nets far from the ECO: 22,303 gcells change by up to
30.6 points up and 28.6 down, in both directions across the die (picture below).

.. figure:: images/d2d_chan_b_congestion.png
   :width: 60%

   Revision B: the global router's usage per gcell from a new global route of the final placement
   (``doc/gen/channel_usage.tcl`` with ``USAGE_ROUTE=fresh``, drawn by
   ``flow/d2d_chan/congestion_image.py``), colours as above.

.. figure:: images/d2d_chan_b_congestion_change.png
   :width: 60%

   Revision B less run R7, both from a new global route of the final placement, all layers per
   gcell: red a rise, blue a fall, full colour at 20 points; macros outlined in black,
   ``eco_region`` in grey, revision B's cells as black dots (``doc/gen/usage_delta_image.py``).

The detailed router (``build/d2d_chan_eco/logs/6_routed.log``) left 18,038 violations after its
first pass, 12,834 of them on M2 and 4,349 on M3, and 2,201, 1,469, 55 and 4 after the next four;
its sixth pass (guides tiles) ended with none, in the first of the script's four attempts
(``6_routed_route_attempt_1.log`` only). It took 1 h 4 min 52 s at 4 threads and 20.7 GB at its
peak; ``6_routed_route_drc.rpt`` is empty. The SLVT swaps that follow change no wire. Sign-off of
revision B: routing passes with 0 of 59,416 signal nets open, 0 shorts and 0 violations; DRC
passes on 258 rules on 39 of 195 windows (``build/signoff/d2d_chan_b/report.json``).

In the detailed route, pin channel 1 holds 3,539 nets against 3,410 in R7; its M4 occupancy rises
from 22.7% to 26.0%, M5 from 12.5% to 14.0%, M6 from 15.2% to 16.4%, and its last 2.28 um by
0.9 points or less. The other channels, their pin edges and the macros change by 0.6 points or
less on any layer. Whole-die wire grows by 0.3% (379,649 um against 378,451 um in the detailed
router's reports).

The first revision B run on R7, which took a new global route of the whole partition instead of
revision A's guides, routed clean too, but moved untouched nets: setup missed by 54.4 ps and
``u_bond_mon/net3199`` broke the slew limit (Revision B ECO, Routed on R7). With revision A's
guides kept, the channels away from the new cells stay within 0.6 points of R7's detailed route
(above).

Figures
-------

.. include:: gen/channel_figures.inc

Open
----

- Why the global-route map that revision B's database holds differs from R7's over the whole die
  was not traced; the comparison above rests on a new global route of both placements instead.
- The heat map counts blocked tracks as taken and the router's table does not, so the two sets of
  percentages do not compare; no figure here gives free tracks per gcell.
- The detailed router reports no place for its intermediate violations, so where its 18,227 and
  18,038 first-pass violations lay is not known.
- Sign-off's DRC deck ran on 39 of 195 windows in each run; the other windows were not checked.
- No run measured the partition's congestion with revision B's patch placed in ``eco_region``.
