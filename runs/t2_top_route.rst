T2: the top with six channels, clock spines and routing
=======================================================

Both runs used ``NUM_CH`` = 6 (the default of ``rtl/d2d_top.v``), 4 threads pinned to four cores,
and the working tree over commit 0cd1370, in which ``flow/d2d_top/`` (with the new stages
``cts.tcl``, ``repair.tcl``, ``route.tcl`` and ``final.tcl``), ``signoff/d2d_top.toml`` and the top
floorplan document were not yet committed. The top's RTL and SDC are as in that commit. The
routed partition is the database in ``build/h_route`` at the time of T2b, whose GDS had not been
written yet. Commands, from the checkout's root::

  make TOP_DIR=$PWD/build/h_top TOP_CHAN_VIEWS=$PWD/build/h_top/views abstract-chan final-top
  make TOP_DIR=$PWD/build/h_top TOP_CHAN_VIEWS=$PWD/build/h_top/views \
    TOP_CHAN_ODB=$PWD/build/h_route/6_final.odb TOP_CHAN_GDS=$PWD/build/h_route/6_final.gds \
    abstract-chan final-top

After sign-off found the router's patches missing (Sign-off), the final stage alone was run again
with ``final.tcl`` writing the database before extraction, on a copy of T2b's stages in
``build/h_top_final`` (the same command with that ``TOP_DIR``, ``-o`` on ``pdn.odb``).

T2a read views written from the placed partition of run R3 (``build/d2d_chan/4_place.odb``, no
clock tree). T2b read views written from the routed partition (``build/h_route/6_final.odb`` with
its SPEF), one corner a session, from the partition's SDC with ``set_driving_cell`` made void.
``signoff run`` was then run on T2b (Sign-off).

Strip and feed points
---------------------

Six channels shorten the strip from 1,351.5 x 144.5 um (T1) to 1,005.9 x 141.75 um
(``floorplan.txt``)::

  die 1005.912 x 141.750 um, core margin 0.540 um
  partition 148.878 x 124.200 um, pitch 160.704 um, channel 11.826 um
  P5 gen_chan\[5\].u_chan at 844.128 12.960

The feed points of ``signoff/d2d_top.toml`` were written for the 1,351.5 um strip, so 14 of their
53 columns lay beyond the new strip, and their rows (y 47.5 and 97.5 um) sat about the old centre
line. They now stand for 39 landing columns from x 25 to 975 um, each
rail's landings 50 um apart, in two rows about the new centre line (y 46 and 96 um), three points a
landing (Top floorplan, Power grid). ``pdn.tcl`` found every point on a strap of its
net (FLW-0006, 117 points a net). With one VDD point moved 2 um east (x 23 um) in a copy of the
file it stopped as it should::

  [ERROR FLW-0005] feed point M9 23.0 40.0 of VDD lies on none of its straps

Static drop at placement (TT, 19.5 mW a partition, the planning estimate of the Edisto-D2D
specification, section Power) was 1.30% on VDD and 1.42% on VSS.

Reset
-----

T1 missed the ``rst_n`` bound by 50.2 ps at P7, 1.27 mm from the port. At six channels the far pin
is P5's, 0.92 mm away. The path is the repeater chain of ``repair_design`` along the south strip
(T2a, extracted, SS)::

  rst_n (in)                                    2.8
  rebuffer7204/Y (BUFx6f_ASAP7_75t_L)         134.5
  rebuffer7195/Y (BUFx6f_ASAP7_75t_L)         647.3
  gen_chan[5].u_chan/rst_n (d2d_chan)         664.4   arrival
  max_delay 888.8, library setup -27.8        861.0   required
                                              196.6   slack (MET)

T2b, with the routed partition's views and its own repair, ends at +184.2 ps. The bound, the RTL
and the SDC are unchanged, and no exception is added.

Clock trees
-----------

Each clock is a spine of four ``BUFx16f_ASAP7_75t_L`` along the south strip with a tap per
partition; ``clk_ring`` has a seventh tap for the top's own tree (375 buffers from
``clock_tree_synthesis``, each of the 32 clock gates' outputs a root of its own). On placement
parasitics at SS the taps were matched within 11 ps (``cts.txt``)::

  clk_link  tap inputs 415.6 413.2 410.0 404.6 415.4 408.5, spread 11.1
  clk_link  partition pins 444.0 441.6 438.2 432.8 443.8 450.6, spread 17.8
  clk_ring  partition pins 459.0 458.3 455.5 450.1 461.2 467.9, spread 17.7
  clk_ring  the top's registers, mean 605.4

The first tree (T2a) named each new net as its buffer. SPEF writes a net's nodes and an
instance's pins both as ``NAME:N``, so the SPEF reader dropped those nets' parasitics
(STA-1652). The nets now end in ``_out``.

T2a showed what a partition without its tree does to the top: its view puts every register's
clock pin (4,214 fF) on ``clk_link``, each tap's arrival was 2.4 ns and its drop analysis read
20.7% on VDD at the taps, and repair would have padded every PHY input with hold buffers. The T2b
views give ``clk_link`` 12.0 fF and an internal tree of 194.1 ps, and ``clk_ring`` 4.8 fF and
111.0 ps (SS).

Port budgets on clk_link
------------------------

With the T2b views, repair found 3,372 setup and 3,576 hold endpoints, all at PHY, fabric and link
scan ports, and stopped at its buffer limit (RSZ-0060) after 5,466 hold buffers::

  0* | ... | -419.497 | ... | 3372 | fab_rx_data[1280]
  0  | ... | -372.176 | -1133668.500 | gen_chan[5].u_chan/fab_tx_data[77]

The top has no register on ``clk_link``, so ``at_mean_arrival clk_link`` gives no reference pin
and these budgets count from the ``clk_link`` pin, while the partitions' registers see the spine
and their own tree, about 640 ps at SS. No repair at the top closes that. The repair session now
leaves those ports' paths out (``flow/d2d_top/repair.tcl``); sign-off still times them.

Results
-------

Per stage, T2b, ``func``; slack at SS unless named, with 5% derates and the SDC's uncertainty.
Figures at repair leave out the ports on ``clk_link`` (above); the final figures include them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS
     - Hold
     - Other
   * - synthesis
     - 11,409
     -
     -
     -
   * - placement (ideal clocks)
     - +6,815 port buffers, +389 repair, +7,972 taps
     - +24.5 ps (fabric inputs)
     - -49.0 ps
     - drop 1.30% VDD, 1.42% VSS
   * - clock trees
     - +8 spine, +13 taps, +100 delay, +375 tree buffers
     -
     -
     - taps matched within 11.1 ps
   * - repair (SS and FF)
     - +89 hold buffers
     - +194.0 ps
     - +25.2 ps SS, +10.0 ps FF
     -
   * - global route
     -
     -
     -
     - overflow 0
   * - detailed route
     -
     -
     -
     - 0 violations after 5 passes (3,692 at the first), 208,500 um, 196,897 vias, 17.6 min
   * - final (extracted)
     -
     - -429.9 ps (``clk_link`` ports), +184.2 ps (``rst_n``)
     - -391.7 ps SS, -313.9 ps FF (``clk_link`` ports); ``clk_ring`` +15.2 ps SS, +1.6 ps FF
     - TNS -586.1 ns; drop 1.31% VDD, 1.42% VSS; 3 slew misses

The worst path (``final_paths.txt``)::

  clock network delay (propagated)              466.7
  gen_chan[0].u_chan/fab_rx_data[2] (d2d_chan)  803.5
  fab_rx_data[2] (out)                          851.7   arrival
  output external delay -440.0                  421.8   required
                                               -429.9   slack (VIOLATED)

Insertion at SS (late derate, ``final_clocks.txt``), with the views' internal trees of 194.1 ps
(``clk_link``) and 111.0 ps (``clk_ring``)::

  SS clk_link  partition pins, late: 466.7 452.5 424.2 409.7 447.6 444.7
  SS clk_ring  partition pins, late: 444.8 436.1 427.7 402.6 396.8 403.6
  SS clk_ring  the top's 2667 registers: earliest 473.0, latest 629.7, mean late 601.4

The GDS was streamed without the partition's GDS, which did not yet exist; ``d2d_chan`` is an empty
cell in it. The layout picture is ``t2_top_route.png`` (the whole strip, from ``final.png`` of ``image.tcl``).

Open
----

- ``clk_link`` port budgets: the top has no register on ``clk_link`` to count them from
  (Top floorplan, Open items).
- Insertion over 595 ps (660.8 ps to the partitions' ``clk_link`` registers, 629.7 ps to the top's
  registers); the spine takes about 415 ps on placement parasitics and 479.6 ps to P5's pin
  extracted, against DR-7's 300 ps, and its wide nets were routed
  partly on M2 (``clk_link``) and M4 (``clk_ring``).
- Skew: 56.9 ps between partition ``clk_link`` pins, 156.7 ps over the top's registers.
- Three long-wire repeaters over the slew limit after routing.
- Sign-off: below.

Sign-off
--------

``signoff run signoff/d2d_top.toml -D top_build=build/h_top -D chan_views=build/h_top/views -j 4
--out build/h_top/signoff_full`` on T2b, pinned to four cores. Passed: lock, size, placement,
equiv, design, lvs (metal and vias traced; ``d2d_chan`` taken as its LEF pins), grid, macros, rtl,
power, parasitics, corners, coverage, bench (16 of 16), ir, exceptions, clocks, constrained, sdc,
gatesim (24 of 24). Failures, by cause:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - slack
     - output setup -429.9 ps (SS), hold -391.7 ps (SS) and -313.9 ps (FF), 3,388 of 6,274 hold
       endpoints, all at PHY, fabric and link scan ports; shift: 16 ``scan_out`` by up to 789 ps
     - no top register on ``clk_link``: the budgets count from the pin, the partitions' registers
       sit 604 to 661 ps later (Port budgets on clk_link). In shift, P5's ``scan_out`` also
       returns 0.92 mm along the south strip through repeaters in 1.2 ns at SS, against the
       400 ps that the constraints' derivation planned
   * - routing
     - over 20,700 router markers (Min_Area 13,768 on M2, Corner_Spacing 1,025 on M3)
     - ``final.tcl`` wrote the database after ``extract_parasitics``, which drops the router's
       patches; fixed, and the rebuilt final (``build/h_top_final``) passes routing (5 of 5)
   * - crossings
     - ``rst_n`` and the func-mode ``scan_in`` had no ``[[crossing]]`` entry
     - entries added to ``signoff/d2d_top.toml``; crossings then passes (8 of 8)
   * - structure
     - ``scan_in[18:17]`` unread, ``scan_out[18:17]`` constant
     - the top's own scan chains are not inserted yet
   * - electrical
     - slew at 3 repeater inputs, 375.2 ps against 320 ps at SS
     - long-wire repeaters from placement; not repaired after routing
   * - drc
     - in the full run, stopped: its GDS lacked the router's patches, so its deck windows were
       ended by hand (SIGTERM)
     - on the rebuilt final (``signoff run ... --only routing,drc,lvs,crossings,structure --out
       build/h_top_final/signoff_layout``, 303 of 1,515 windows): 14 markers of M4.W.3 and 6 of
       M5.W.3 (width an even multiple of the minimum) at x 251.5 and 502.6 um, y 6.5 um, the
       ``clk_link`` spine buffers' pins, from the spine's four-times-width rule on M4 and M5;
       131,170 markers in 18 rules that stock blocks also break are not judged

The rebuilt final passed routing (5 of 5), lvs (7 of 7) and crossings (8 of 8). Mutants, levels,
goals and faults had not reported when this record was written. The spine's rule needs an odd
multiple of the minimum width on M4 and M5 (or none there); that change has not been run.
