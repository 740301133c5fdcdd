Partition floorplan
===================

The channel partition ``d2d_chan`` is floorplanned by the Tcl stages in ``flow/d2d_chan/``, one
stage a file, after ORFS synthesis (``make synth-chan``, ``make floorplan-chan``,
``make place-chan``). The band sizes below are computed by the stage from the netlist it reads, so
those figures change with the RTL. The figures of the sections below are those of the placement recorded
under Run record (commit 045ba07). Release 1.0 holds run R8, which keeps run R7's placement; where its figures
differ they are given under Release 1.0 (run R8).

Outline
-------

The outline was sized from the scan netlist, after the plain flops had become scan flops, so
that scan's area is counted. Cells and macros together fill 50% of the core (specification
targets), and the core is 1.2 times as wide as it is high. Since release 1.1 the core is fixed at
that release's 2,716 sites by 452 rows (146.664 x 122.040 um, die 148.824 x 124.200 um), because
the top's floorplan and the die-area goal of 18,500 um2 are built around it. The RTL mends after
release 1.1 grew the cell area by 0.2%, to 8,026.9 um2, and the core is 50.08% full with the
macros (``build/d2d_chan/reports/2_2_floorplan.txt``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Rule
   * - cell area after the scan swap
     - 8,017.5 um2
     - 55,559 cells, 9,945 of them scan flops
   * - macro area
     - 936.3 um2
     - 4 x 8.36 x 28.0 um
   * - core
     - 146.718 x 122.040 um
     - (cells + macros) / 0.50, width / height = 1.2
   * - core margin
     - 1.08 um
     - four rows for endcaps and edge-pin access

Bands
-----

The core is split from north to south into the lane band, the macro row and the flit band
(Edisto-D2D specification, section Floorplan). The macro row is exactly one macro high. The lane
band holds the cells of ``d2d_lane_steer``, ``d2d_lane_restore`` and ``d2d_bond_mon`` (5,312.5 um2,
66% of the cell area); the flit band holds the rest. Both bands are sized to one density, with the
free area of the macro row counted with the flit band, because the channels beside the macros hold
the macros' write and read registers. The flit band is at least 10 um high, so the fabric flops lie
within 10 um of the south pins.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Density at global placement
   * - lane band
     - 76.76 um
     - 48.7%
   * - macro row
     - 28.00 um
     - 39.7%
   * - flit band
     - 17.28 um
     - 44.2%

Macros
------

The four ``fakeregfile_64x64`` macros sit in the macro row, one in each quarter of the core
width, each flush with the east end of its quarter. All are in R0, so the 208 signal pins on
each macro's west edge face a channel of its own, 28.3 um wide, that holds the macro's
registers and its hold buffers. The last macro meets the core's east edge, so no short row is
left beside it without a tap. Rows end 1.08 um from each macro's west and east edges and 0.54 um
from its north and south edges.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, west to east or north to south
   * - north
     - M5
     - ``phy_tx_lane`` and ``phy_rx_lane`` in bond order: for bond j, ``phy_tx_lane[2j]``,
       ``phy_tx_lane[2j+1]``, ``phy_rx_lane[2j]``, ``phy_rx_lane[2j+1]``
   * - south
     - M5
     - ``fab_tx_data``, ``fab_tx_valid``, ``fab_tx_ready`` in the west half; ``rst_n``,
       ``clk_ring``, ``clk_link`` at the centre, ``scan_en``, ``test_mode``; ``fab_rx_data``,
       ``fab_rx_valid``, ``fab_rx_ready`` in the east half
   * - west
     - M4
     - ``scan_in[0]`` to ``scan_in[15]`` at the centres of sixteen equal slices of the height;
       ``ring_in_vld``, ``ring_in_dat``, ``scan_in[16]`` beside the flit band
   * - east
     - M4
     - as the west edge, with ``scan_out`` and ``ring_out``

Room for revision B
-------------------

A region around the mean position of the macros' ``raddr_in`` pins, inside the channel that holds
that point and clear of the rows cut beside the macros, is held at 60% density by a partial
placement blockage during global placement. The placer puts ``d2d_retry``'s loop there, beside the
address pins, rather than south of the macro row as the first plan drew it (Edisto-D2D
specification, section Floorplan). The region's area is the area of ``d2d_retry``'s cells (60.1 um2)
divided by 0.60, three times as wide as it is deep (17.3 x 5.8 um). The legalizer and
``check_placement`` treat a partial blockage as a full one, so it is lifted before detailed
placement. The region stays in the database as the block property ``eco_region``, where the revision
B patch (at most 150 cells) and ``scripts/check_floorplan.tcl`` find it.

Power grid and taps
-------------------

M1 and M2 rails follow the rows. M5 straps (0.12 um) and M6 straps (0.288 um) repeat every
5.4 um, and the supply pins are on M6: 23 ``VDD`` and 23 ``VSS`` shapes in run R8 (integration
guide, Power). The M5 straps cross the macros, which block only M1 to M4, and drop onto their M4
supply pins through V4. Since run R7 the M5 straps repeat every 1.08 um over the replay macros
(``pdn.tcl``; ``runs/r7_chan_route.rst``). ``TAPCELL_ASAP7_75t_L`` taps repeat every
25 um in every row, inside the 30 um that sign-off allows.

Scan
----

Every plain flop is replaced by the scan flop of its strength (``DFFHQNx1`` by ``SDFHx1`` and so
on) before the floorplan is sized. The reset synchronizers' ``DFFASRHQNx1`` and the clock gates
stay out of the chains. After global placement, the ``clk_link`` flops are cut into sixteen equal
slices from north to south, one chain a slice, each running west to east from ``scan_in[i]`` to
``scan_out[i]``; the ``clk_ring`` flops form chain 16. Each synchronizer's second stage follows its
first stage in its chain. A ``DLLx1`` lockup latch, clocked by the chain's clock port, drives each
``scan_out``. ``scan_en`` drives every SE pin.

Clocking
--------

``clk_link`` enters at the centre of the south edge, so the farthest flop lies about 73 + 122 = 195
um away by Manhattan distance. The partition's tree has 250 ps at SS with the late derate in the
first plan (Edisto-D2D specification, section Clock trees and scan). The macros' clock pins hang on
the register tree. The tree is not built by these stages but by ``make route-chan``: in run R8
``clk_link`` reaches the registers at 174.8 to 233.6 ps at SS from the pin, on the flow's extraction
(``runs/r8_chan_route.rst``).

Run record
----------

``make place-chan`` was run on the partition RTL of commit 045ba07 (unchanged up to 8d58fb2), at
8 threads. Timing is at SS in ``func``, with ideal clocks, the 5% and 10% derates, 27 ps of setup
uncertainty and placement parasitics (the last row: global-route parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Lane, macro row, flit band
     - Worst setup slack
   * - synthesis and scan swap (``2_1_scan``)
     - 55,559
     - not placed
     - -2,280.7 ps, nets not yet buffered
   * - global placement, timing-driven (``4_1_global``)
     - 52,249
     - 48.7%, 39.7%, 44.2%
     - 52.1 ps
   * - scan stitched (``4_2_scan``)
     - 52,249
     - 48.7%, 39.7%, 44.2%
     - 40.9 ps
   * - repair (``4_3_repair``)
     - 54,781
     - 49.1%, 40.1%, 44.3%
     - 40.9 ps
   * - detailed placement (``4_place``)
     - 54,781
     - 49.5%, 40.2%, 45.9%
     - 39.1 ps
   * - global route of ``4_place``
     - 54,781
     - 49.5%, 40.2%, 45.9%
     - 10.6 ps

Total negative slack is 0 from global placement on. The loop from ``u_rx_check/rx_seq``,
``u_rx_check/rx_ack``, ``u_retry/oldest_q`` and ``u_retry/next_seq`` to the macros' ``raddr_in``
keeps 122.6 ps at placement and 100.7 ps with global-route parasitics. Global routing on M2 to
M6 has no overflow (M2 34.3%, M3 37.1%, M4 9.3% of capacity). The 9,945 scan flops form 16
``clk_link`` chains of 603 to 606 flops and one ``clk_ring`` chain of 272. No cell is SLVT.
``scripts/check_floorplan.tcl`` and ``scripts/slvt_share.tcl`` pass on ``4_place.odb``, and the
early sign-off run on it is PARTIAL with no failure. The revision B region is 29.7% full and
holds 110 of ``d2d_retry``'s 442 cells.

An earlier run without timing-driven global placement, on the RTL of 8203a50, left -110 ps after
repair; with it, -46 ps, and -12 ps after a second repair on the legal placement. The RTL's
registered training choice (e388999) then removed those paths.

Release 1.0 (run R8)
--------------------

Release 1.0 holds run R8 (``runs/r8_chan_route.rst``): ``make route-chan`` on commit 9c3d200, on
run R7's placement, whose stages up to ``4_place`` kept their hashes. The release run built the
partition again from synthesis on commit 8118bd2, and its layout equals R8's
(``runs/release_1_0.rst``). Figures from the README's targets table unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R8 (release 1.0)
     - Run record (above)
   * - cells at synthesis, placed, routed
     - 55,445; 54,678; 58,295
     - 55,559; 54,781; not routed
   * - die
     - 148.824 x 124.200 um, 18,484 um2, 1.198:1 (Project checks, Run record on the routed
       levels)
     - 148.878 x 124.200 um
   * - lane band, macro row, flit band at placement
     - 48.9%, 40.2%, 45.3% (``scripts/check_floorplan.tcl`` on R7's ``4_place.odb``)
     - 49.5%, 40.2%, 45.9%
   * - revision B region near ``d2d_retry``
     - 33.8% full
     - 29.7% full
   * - replay macro pin channel
     - 28.3 um
     - 28.3 um
   * - replay loop into ``raddr_in``, against 120 ps
     - 156.8 ps at placement (R7); 147.9 ps on the flow's extraction (R8)
     - 122.6 ps at placement; 100.7 ps on global-route parasitics
   * - scan chains
     - 9,948 flops on 17 chains: 604 to 606 in chains 0 to 15, 272 in chain 16 (integration
       guide, Scan)
     - 9,945 flops: 603 to 606, and 272
   * - SLVT cells
     - 1 of 54,678 placed (0.002%); 23 of 58,295 routed (0.04%)
     - none
   * - sign-off
     - SIGNOFF PASS: setup +30.0 ps, hold +1.3 ps, 70.815 mW; static IR drop 0.535% on VDD,
       0.710% on VSS against 1%
     - not routed

Built again from an empty build folder on a second machine (``make signoff`` on commit 9402ae1,
the same flow; ``runs/release_1_0.rst``, Built again from an empty build folder), the partition
signed off with setup +28.7 ps, hold +0.8 ps and 70.811 mW. Its global route reported R8's
470,416 um of wire; after it the layouts differ, since the fix stage swapped ``input3781`` where
R8 swapped ``input3784``. Revision B's ECO on that layout failed sign-off on slew at FF: 6 pins
over 320 ps, worst ``u_tx_build/_5930_/A2`` at 321.1 ps, where revision A's same pin reads
307.9 ps. Release 1.0 is signed off only as it was first routed.

Open items
----------

- Release 1.0 is signed off only as it was first routed: the rebuild on a second machine (above)
  gave another partition layout, and revision B's ECO on it failed slew at FF (321.1 ps against
  320 ps). The rebuild was not repeated on this machine. Release 1.1 (planned, not built) will
  replace release 1.0.
- The die is 148.8 x 124.2 um against the first cut of 114 x 95 um (Edisto-D2D specification,
  section Floorplan), because the partition has 55,445 cells at synthesis (first cut 25,000); the
  bond monitor alone has about 30,000 (README, State).

Two open items of the placement under Run record are closed by run R8: the replay loop, 100.7 ps
there on global-route parasitics, keeps 147.9 ps, and ``make route-chan`` builds the clock tree,
the macros' hold buffers and the routing.
