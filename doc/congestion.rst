Congestion beside the replay macros
===================================

This page measures routing congestion in the partition ``d2d_chan`` where its four replay macros
stand: in the pin channels west of each macro and over the macros, at global and detailed route.
It covers run R9 and revision B's ECO on R9. Neither is released. Run R9 is ``make route-chan`` on
the working tree of commit 1819f44, from synthesis, with the spare cells and release 1.1's guard
bands (Runs, R9). Revision B on R9 is ``make eco-chan-b``, run as a step of ``make signoff`` on
commit 61025ae (Runs, T16). Both passed sign-off (``build/signoff/d2d_chan/report.json`` and
``build/signoff/d2d_chan_b/report.json``, verdict PASS). Release 1.0, the hand-off, is run R8 and
revision B on R8; its figures stay in the section Release 1.0: run R8, below. Runs R7 and the ECO
on R7 appear only where they explain a decision.

The tables and pictures come from R9's ``build/d2d_chan/6_3_final.odb`` and ``.def`` and the ECO's
``build/d2d_chan_eco/6_final.odb`` and ``.def``, through the scripts in ``doc/gen/``. Each
generated table names its generator, databases, runs and commit in its first line. The other
figures come from the flow's reports and logs of R9 (``build/d2d_chan/reports``,
``build/d2d_chan/logs``) and of the ECO (``build/d2d_chan_eco``) and from sign-off's reports, each
named where it is quoted. How the tables were made is in the last section but one.

What crosses the macro row
--------------------------

The partition is 148.824 x 124.200 um. From north to south it holds the lane band
(``d2d_lane_steer``, ``d2d_lane_restore``, ``d2d_bond_mon``), the macro row and the flit band (the
protocol units). The PHY pins lie on the north edge and the fabric pins on the south edge
(Partition floorplan, Bands and Pins). The four ``fakeregfile_64x64`` macros measure 8.36 x 28.0 um
each. They stand in one row at x 29.376, 66.042, 102.708 and 139.374 um, y 18.384 to 46.384 um
(R9's database, ``regions.txt`` of ``doc/gen/channel_usage.tcl``; the same places as in R8). Each
macro's 208 signal pins are on its west edge and face a pin channel of 28.3 um that holds the
macro's registers and hold buffers. The macros block M1 to M4, so a signal crosses the row either
in a pin channel or on M5 and M6 over a macro.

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
docstring gives the rules) and sums its wire inside each region. In run R9 the lane nets take
7,892 um of wire in pin channel 2 (x 74.4 to 102.7 um, the channel east of the centre), the bond
monitor's own nets 8,686 um in pin channel 3, the macro nets 1,469 to 3,785 um in each channel,
and the flit band's logic 9,303 and 17,096 um in pin channels 0 and 1 (last tables of Figures,
below). Release 1.0's R8 read 8,512, 9,327, 1,597 to 3,499, 9,282 and 17,187 um.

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
       1.641% of static drop at the macros against 1%; R9 reads 0.646% on ``VDD`` and 0.612% on
       ``VSS`` (release 1.0's R8: 0.535% and 0.710%)
     - ``flow/d2d_chan/pdn.tcl`` (``macro_strap_pitch``); Runs, R6; sign-off of R9, check ``ir``
   * - revision B's room near ``d2d_retry``
     - a partial placement blockage at 60% density, 17.2 x 5.7 um, x 76.0 to 93.2 um and y 30.4 to
       36.2 um (block property ``eco_region``), beside the mean of the macros' ``raddr_in`` pins;
       33.8% full at R7's placement; not measured on R9's placement. Two spare cell clusters,
       ``retryn`` and ``retrys``, stand 0.81 um north and 0.75 um south of it (Spare cells,
       Partition and Routed runs)
     - Partition floorplan, Room for revision B; ``flow/d2d_chan/macros.tcl``; README, Placement
   * - placement
     - global placement routability- and timing-driven at 60% target density; 41.5% utilization in
       the macro row at R9's placement (R8: 40.2%)
     - ``flow/d2d_chan/global_place.tcl``; ``build/d2d_chan/reports/4_place.rpt``
   * - global router
     - signals on M2 to M6, clocks on M4 to M6, 0.25 layer adjustment on M2 to M6, which derates
       the resources by 25.63% to 32.16% per layer with the blockages (GRT-0053 of R9, as of R8)
     - ``flow/d2d_chan/global_route.tcl``; ``build/d2d_chan/logs/5_2_global_route.log``

The straps take their toll: over the macros R9's map reads 84.7% to 87.4% on M5 and 95.0% to 100%
on M2 to M4, which the macros block, and R9's detailed route uses 0.0% to 3.1% of the M5 tracks
there and 26.6% to 32.2% of the M6 tracks over macros 0 to 2 (Figures).

How usage is measured
---------------------

The global router keeps its result with the database. ``doc/gen/channel_usage.tcl`` reads the
database, sets OpenROAD's routing heat map to one layer at a time and dumps its value per gcell
(0.57 um): the share of the layer's tracks taken, in percent, tracks taken by blockages included.
On R9's ``6_3_final.odb`` its map of all layers equals the flow's own
``build/d2d_chan/reports/5_2_congestion.csv`` in all 56,637 gcells (the script checks this and
stops otherwise), so the stored map is the flow's map after its global-route repair. A region's
figure is the mean of the gcells whose centre lies in it. The flow's
``5_2_macro_congestion.rpt`` counts instead every gcell that touches a macro's box grown by 10 um
(4,335 gcells for each of ``u_ram0`` to ``u_ram2`` and 2,975 for ``u_ram3`` in R9,
``flow/d2d_chan/global_route.tcl``), so its means are not the regions' of this page. The map's
percentages are higher than the router's own table, which counts wire demand over derated
resources: for R9 the whole die reads 60.8% on all layers in the map and 28.58% in the router's
table.

Revision B's database holds a map as well, but it is not R9's map with the ECO's changes: it differs
from R9's in 40,717 of the 56,637 gcells, over the whole die, and its whole-die means are 5.21
points higher on M2 and 6.76 points on M3, although the ECO gave new guides to only the nets whose
pins changed (third table of Figures). The ECOs on R8 (40,636 gcells, 5.25 and 6.69 points) and on
R7 (40,541 gcells, 5.35 and 6.72 points) showed the same. The ECO's session counted the layout
afresh; why its counts differ was not traced. For a like-for-like comparison the script also routes
each final placement again (``USAGE_ROUTE=fresh``): it takes every wire off in memory, never writing
the database, and runs the global router with the flow's settings. On R9 that new route reads
within 3.0 points of the stored map in every region and layer below (the largest: M3 in the box of
revision B's cells, 67.2% stored, 70.2% new), and its table reads 28.95% against the flow's 28.58%
(excerpt in ``runs/r9_chan_route/fresh_global_route.txt``).

The detailed route is read from the DEF by ``doc/gen/channel_wires.py``: the length of every
wire's centre line inside a region, and its track occupancy, that length over the region's track
length on the layer (area over pitch), blockages not taken off. Its whole-die wire per layer
equals the detailed router's own report of run R9 within 1 um (M2 90,913 um against 90,912 um,
M3 166,209 um against 166,208 um; ``build/d2d_chan/logs/5_3_detail_route.log``).

Run R9
------

Run R9 placed the partition afresh with the spare cells (48 clusters, 576 spares and 96 tie cells,
fixed before global placement; Spare cells, Partition), then built the clock tree, the global route,
the detailed route and the fix stage (Runs, R9). Global routing ended with no overflow on any
layer. The router's table, from its first pass on the clock-tree database
(``build/d2d_chan/logs/5_2_global_route.log``):

.. list-table:: R9 global route, whole die
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - M2
     - 421,179
     - 188,393
     - 44.73%
     - 0
   * - M3
     - 602,058
     - 280,061
     - 46.52%
     - 0
   * - M4
     - 465,450
     - 93,770
     - 20.15%
     - 0
   * - M5
     - 450,570
     - 52,736
     - 11.70%
     - 0
   * - M6
     - 299,832
     - 25,036
     - 8.35%
     - 0
   * - all
     - 2,239,089
     - 639,996
     - 28.58%
     - 0

Within 10 um of each macro the flow's map reads 70.9%, 75.0%, 71.6% and 61.6% on average
(``u_ram0`` to ``u_ram3``) with peaks of 100% (``build/d2d_chan/reports/5_2_macro_congestion.rpt``;
R8: 71.1%, 74.8%, 70.8% and 62.0%). Global route wire is 470,843 um (R8: 470,416 um).
Per region and layer (first table of Figures): the pin channels read 54.1% to 69.7% on all layers,
busiest in channel 2 (69.7%; M3 74.0%, M2 73.2%); M2 and M3 carry the channels, at 57.8% to 74.7%
and 53.9% to 74.0%; M4 stays at 33.3% to 44.6%. The last 2.28 um of the channels, beside the
macros' pins, read 68.2% on all layers, M3 71.8%. No gcell of the die is over 100%; 6 gcells of
the four channels are at 100% on all layers, against 871 on the whole die, most of them over the
macros (174 to 263 each).

Against release 1.0's R8 (its generated tables as of commit faad1a9) R9's stored map reads within
1.0 point in pin channels 0 and 1, the pin edges, the bands north and south of the row, over
macros 0, 1 and 3 and on the whole die. Pin channel 2 moves by up to 2.5 points (M6 61.2% to
58.7%, M2 71.8% to 73.2%), pin channel 3 by up to 2.0 points (M5 39.1% to 37.1%), M5 over macro 2
from 87.7% to 85.8%, and the revision B region reads up to 5.5 points lower (M3 66.5% to 61.0%).
R9's placement is its own, so these are two placements, not one placement routed twice.

.. figure:: images/d2d_chan_r9_congestion.png
   :width: 60%

   Run R9: the global router's usage per gcell after the global-route repair, all layers, white 0%,
   yellow 50%, red 100%; macros outlined in black. Made by ``flow/d2d_chan/congestion_image.py``
   in ``make route-chan`` (``build/d2d_chan/reports/5_2_congestion.png``, equal to
   ``runs/r9_chan_route/5_2_congestion.png``).

The detailed router (``build/d2d_chan/logs/5_3_detail_route.log``) left 18,338 violations after its
first pass, 12,965 of them on M2 and 4,385 on M3, and 2,103, 1,241, 47, 6, 1 and 1 after the next
six (three of them on guides' tiles); its eighth pass (stubborn tiles) ended with none. It took 33 min 30 s at 8 threads and
19,838 MB at its peak (DRT-0267), on a machine shared with other runs; the stage took 2,208 s
(``5_3_detail_route_resources.rpt``). ``5_3_route_drc.rpt`` is empty and
``5_3_detail_route.rpt`` reads "router violations 0". The fix stage after it changed no wire
(``6_2_fix.rpt``: three cells swapped, none added). Sign-off of R9: routing passes with 0 of
59,450 signal nets open, 0 shorts and 0 violations; DRC passes on 258 rules, run on 39 of the
die's 195 windows (``build/signoff/d2d_chan/report.json``).

In the detailed route the pin channels' M3 tracks are 24.7% to 46.4% occupied and their M2 tracks
11.8% to 23.2%; beside the pins (the last 2.28 um) M3 reaches 44.5% to 46.7% and M5 33.4% to 43.4%
in channels 0 to 2 (fourth table of Figures); R8's route had 42.3% to 47.8% on M3 and 31.6% to
37.7% on M5 there.

Revision B's ECO on R9
----------------------

The ECO added 136 cells, removed 3 and moved none, then took every signal wire off and routed the
whole layout again (59,576 nets) on revision A's guides for the nets it left alone and new guides
from an incremental global route for the nets whose pins changed
(``build/d2d_chan_eco/reports/6_routed_eco.rpt``; ``eco/rev_b.tcl``). The script places each new
cell at the mean of the cells it connects to and does not use ``eco_region``: 123 of the 136 cells
lie in pin channel 1, west of ``u_ram1``; the box that holds the central 80% of them, one gcell
added around, spans x 45.7 to 54.2 um and y 30.5 to 38.7 um. None lies in ``eco_region`` (last
lines of Figures). It left the spare cells in place and tied, but took their dont_touch off
(Spare cells, Revision B on R9).

Revision A's guides are kept because of the first ECO on R7: it took a new global route of the
whole partition, routed clean too, but moved untouched nets, so setup missed by 54.4 ps and
``u_bond_mon/net3199`` broke the slew limit (Runs, ECO on R7, full reroute).

With both placements routed again (second and third tables of Figures), revision B's whole-die
means move by 0.24 points or less per layer. Pin channels 0, 2 and 3 move by 0.4 points or less.
Pin channel 1 rises from 63.7% to 65.0% on all layers, M4 from 42.8% to 44.7%, M5 from 38.8% to
41.8%, M6 from 55.6% to 56.7%. Around the new cells (the box of their central 80%) usage rises from
61.0% to 71.0% on all layers, M2 from 79.4% to 88.7%, M3 from 70.2% to 75.7%, M4 from 44.9% to
58.9%, M5 from 33.3% to 48.6%; no gcell there reaches 100%. Over ``u_ram0`` the gcells at 100% go
from 174 to 163, over ``u_ram2`` from 263 to 265. A new global route also moves nets far from the
ECO: 21,369 gcells change by up to 33.3 points up and 21.4 down, in both directions across the
die (picture below). The ECO on R8 read alike: pin channel 1 from 64.3% to 65.5%, the box of its
cells from 64.0% to 74.0%, 20,735 gcells changed.

.. figure:: images/d2d_chan_b_congestion.png
   :width: 60%

   Revision B on R9: the global router's usage per gcell from a new global route of the final
   placement (``doc/gen/channel_usage.tcl`` with ``USAGE_ROUTE=fresh``, drawn by
   ``flow/d2d_chan/congestion_image.py``), colours as above.

.. figure:: images/d2d_chan_b_congestion_change.png
   :width: 60%

   Revision B on R9 less run R9, both from a new global route of the final placement, all layers
   per gcell: red a rise, blue a fall, full colour at 20 points; macros outlined in black,
   ``eco_region`` in grey, revision B's cells as black dots (``doc/gen/usage_delta_image.py``).

The detailed router (``build/d2d_chan_eco/logs/6_routed.log``) left 18,069 violations after its
first pass, 12,944 of them on M2 and 4,217 on M3, and 2,083, 1,269, 69, 2 and 2 after the next
five; its seventh pass (stubborn tiles) ended with none, in the first of the script's four attempts
(``6_routed_route_attempt_1.log`` only). It took 53 min 16 s at 4 threads and 20,498 MB at its
peak; ``6_routed_route_drc.rpt`` is empty. 22 SLVT swaps follow (``6_final_vt.rpt``: setup at SS
-16.5 ps before them, +19.3 ps after, on the ECO's extraction; ``eco/rev_b_vt.tcl``). Sign-off of
revision B on R9: routing passes with 0 of 59,584 signal nets open, 0 shorts and 0 violations; DRC
passes on 258 rules on 39 of 195 windows; ``frozen`` passes with 0 changes of placement
(``build/signoff/d2d_chan_b/report.json``).

In the detailed route, pin channel 1 holds 3,548 nets against 3,424 in R9; its M3 occupancy rises
from 42.5% to 43.6%, M4 from 23.7% to 26.3%, M5 from 11.0% to 12.6%, M6 from 16.0% to 17.1%. The
pin edges change by 1.5 points or less on any layer (pin edge 1, M3 44.5% to 46.0%), the other
channels and the macros by 0.3 points or less. Whole-die wire grows by 0.32% (379,284 um against
378,077 um, sign-off's ``routing`` figures).

Release 1.0: run R8
-------------------

Release 1.0's partition is run R8 (``make route-chan`` on commit 9c3d200, on R7's placement) and
revision B on R8 (``make eco-chan-b`` on commit 9c3d200), signed off (Runs, R8 and ECO on R8).
Their generated tables and pictures are this page's as of commit faad1a9; the picture of R8's map
stays below. The figures of that version:

- R8's router table read 28.60% on all layers (M2 44.03%, M3 46.14%, M4 20.52%, M5 12.45%, M6
  8.49%), with no overflow; the map read 60.8% on the whole die, the pin channels 53.8% to 70.1%,
  the pin edges 67.4%, 876 gcells at 100%.
- R8's detailed router left 18,188 violations after its first pass (13,041 on M2, 4,365 on M3) and
  none after its seventh, in 25 min 21 s at 8 threads and 19,712 MB; sign-off's routing passed with
  0 of 59,092 signal nets open.
- Revision B on R8 added 134 cells, 122 of them in pin channel 1; with both placements routed
  again pin channel 1 rose from 64.3% to 65.5% and the box of its cells from 64.0% to 74.0%; its
  detailed router left 18,403 violations after its first pass and none after its seventh, in
  52 min 14 s at 4 threads; whole-die wire grew by 0.29% (379,331 um against 378,221 um).

.. figure:: images/d2d_chan_r8_congestion.png
   :width: 60%

   Run R8 (release 1.0): the global router's usage per gcell after the global-route repair, all
   layers, colours as above (``build/d2d_chan/reports/5_2_congestion.png`` of R8's
   ``make route-chan``, copied by the generator for commit 2218c2b).

Figures
-------

.. include:: gen/channel_figures.inc

How the tables were made
------------------------

The generator ran on a copy of commit faad1a9's tree in ``build/h_pages/gen1/tree`` (its ``build``
a link to the build folder), so that its outputs landed there first::

  CHAN_RUN=R9 CHAN_LABEL="run R9, make route-chan on the working tree of commit 1819f44" \
  ECO_RUN="revision B on R9" \
  ECO_LABEL="revision B, the ECO on run R9 by make eco-chan-b in make signoff on commit 61025ae" \
  TOP_LABEL="run T16 (not released), make signoff on commit 61025ae with the top ECO of commit 4ec99ec" \
  CHAN_IMAGE=doc/images/d2d_chan_r9_congestion.png USAGE_THREADS=2 \
    sh doc/gen/regenerate.sh build/h_pages/gen1/scratch

It printed REGENERATE PASS in 111 s. A second copy (``build/h_pages/gen2``) ran the same command in
103 s: every table and picture it wrote is byte-identical to the first's. Of the intermediate
files only the logs' run times and one figure of ``wires_eco.json`` differ: the mean place of
revision B's cells in its 15th digit (51.080426470588215 against 51.0804264705882 um), from the
order of a sum; no table reads it. Its inputs were the databases named above, whose SHA-256 equal
those that sign-off recorded for them, and sign-off's folders ``build/signoff/d2d_chan`` and
``build/signoff/d2d_chan_b``. It reads no sign-off output of the top, so it did not wait for the
top's sign-off, which was running at the time.

This page takes from it ``doc/gen/channel_figures.inc`` and the three pictures of R9 and revision B.
The generator writes also the pin tables of both levels (run T16 for the top), the slack table at
the replay macros and the partition's scan table. The integration guide includes those and names
release 1.0 as the hand-off, so they stay as release 1.0's (R8, revision B on R8, T15) and were
not copied. On R9 and T16 they differ from release 1.0's as follows: the partition's pin rows are
the same; the top's pin rows are the same, and its supply line gives ``VDD`` and ``VSS`` 79
shapes each on M9 against "none in the database"; in the scan table revision B changes chains 14
and 16 (release 1.0: 13 and 16).

Open
----

- Why the global-route map that revision B's database holds differs from R9's over the whole die
  was not traced (as on R8 and R7); the comparison above rests on a new global route of both
  placements instead.
- The heat map counts blocked tracks as taken and the router's table does not, so the two sets of
  percentages do not compare; no figure here gives free tracks per gcell.
- The regions here take the gcells whose centre lies in them, the flow's
  ``5_2_macro_congestion.rpt`` the gcells that touch its box; the two sets of means do not compare.
- The detailed router reports no place for its intermediate violations, so where its 18,338 and
  18,069 first-pass violations lay is not known.
- Sign-off's DRC deck ran on 39 of 195 windows in each run; the other windows were not checked.
- No run measured the partition's congestion with revision B's patch placed in ``eco_region``.
- R9 and revision B on R9 are not released; release 1.1's build will need this page again on its
  own databases.
