Project checks
==============

``signoff`` judges each level on its own. The project measures the rest with short scripts of
its own: a four-state simulation after reset, a scan flush through every chain, flat timing
across the hierarchy, the sum of the two levels' IR drops, and the floorplan figures that no
other check gives. ``make checks`` runs them all (``scripts/checks.mk``), and each has a target
of its own. A target fails on a miss and on anything that keeps it from running: a missing
file, a crash, a time-out, or a log without its pass line. Scratch files go to ``checks_build``
(default ``build/checks``).

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Reads by default
   * - ``check-four-state``
     - X or Z at the outputs after reset, RTL in Icarus
     - none from the end of the minimum reset (40 ns)
     - ``rtl/``, ``rtl/models/fakeregfile_64x64.v``
   * - ``check-scan-flush``
     - a pattern shifted end to end through each of the 17 chains of ``d2d_chan``
     - every bit, with the chain's polarity
     - ``build/d2d_chan/6_3_final.odb`` (``scan_database``)
   * - ``check-scan-flush-top``
     - a pattern shifted end to end through each of the 19 chains of ``d2d_top``, through every
       partition
     - every bit, with the chain's polarity
     - ``build/d2d_top/final.odb`` (``scan_top_database``), ``build/d2d_chan/6_3_final.odb``
       (``scan_chan_database``)
   * - ``check-flat-timing``
     - setup and hold on paths across partition boundaries; insertion delay and skew over every
       register of the block
     - slack at least 0; insertion at most 595 ps; skew within 100 ps
     - ``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef`` of both levels
   * - ``check-ir-sum``
     - the partition's worst static drop plus the top's, per rail
     - 3% of the supply
     - ``build/signoff/NAME/report.json`` of both levels
   * - ``check-floorplan-figures``
     - the partition's outline ratio and the channels between partitions at the top
     - 1.2:1 within 5%; at most 12 um
     - ``build/d2d_chan/4_place.odb``, ``build/d2d_top/placed.odb``

The limits are the specification's targets; the 5% on the outline ratio reads its "about". The
partition's utilization (50%) stays with ``scripts/check_floorplan.tcl``, and the SLVT share with
``scripts/slvt_share.tcl``.

Four-state simulation
---------------------

``scripts/four_state_tb.sv`` holds ``d2d_chan`` alone (``CHANNELS`` = 0) or ``d2d_top`` with the
``NUM_CH`` of ``rtl/d2d_top.v``. Icarus starts every register at X, the kit cells of the reset
synchronizers and clock gates too (``scripts/cell_models.tcl`` makes run-time copies of the kit's
models). ``rst_n`` is low from 0 to 40 ns, the specification's minimum, with both clocks running.
The phase of ``clk_ring`` against ``clk_link``, the bonds and the fabric inputs are random from
time 0 (``four_state_seed``). The link stays in START, since no peer answers.

From 40 ns to the end, at each falling edge of the output's clock, these must be 0 or 1:

.. list-table::
   :header-rows: 1

   * - Output
     - When
     - Defined after reset by
   * - ``fab_tx_ready``, ``fab_rx_valid``
     - always
     - low in reset at once
   * - ``phy_tx_lane`` (all bits)
     - always
     - PRBS from the generators' reset state
   * - ``ring_out_vld``
     - always
     - low in reset
   * - ``scan_out``
     - always
     - tied low in the RTL
   * - ``fab_rx_data``
     - while ``fab_rx_valid`` is high
     - the delivered payload
   * - ``ring_out_dat``
     - while ``ring_out_vld`` is high
     - the frame's word

Ring reads are sent in the first ``clk_ring`` cycle after the ring domain's release and again
later: addresses 0x002 and 0x000 of the partition alone; at the top, 0x000 of the top's node,
0x002 of partition 0 and 0x002 of the last partition. Each answer must come back naming its
address, so that the check sees the ring's data as well as its valid.

Scan flush
----------

``scripts/scan_chains.tcl`` reads the partition's database in OpenROAD, writes its netlist with
``write_verilog``, and traces each chain from ``scan_in[c]`` through SI pins, buffers and
inverters to the lockup latch and ``scan_out[c]``. A net that reaches more than one chain
element, a chain that ends elsewhere, and a scan flop on no chain fail the trace.

The polarity of a chain is worked out on that trace. ``SDFHx1`` stores SI and drives only QN, so
each scan flop inverts once; an inverter inverts; buffers and the ``DLLx1`` lockup latch do not.
The parity of all inversions from ``scan_in[c]`` to ``scan_out[c]`` gives the chain's polarity:
upright, or inverted. The trace writes ``chains.hex`` (polarity and length of each chain) and
``chains.txt``.

``scripts/scan_flush_tb.sv`` simulates that netlist in Icarus with the kit's cell models, the
kit's ``ICGx1`` model included, and ``rtl/models/fakeregfile_64x64.v``. Flop and latch outputs
get 50 ps in the run-time copies, so that no flop behind a longer clock path takes its
neighbour's new value. In ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) both clock pins run at
100 MHz in phase, after one reset of 40 ns. Each chain takes 64 bits (16 bits of 0011, then 48
random bits). ``scan_out[c]`` is read 8 ns after each rising edge, while the lockup latch is
open, and must equal the bit that entered the chain as many cycles earlier as the chain is
long, inverted for an inverted chain. Icarus served, so Verilator was not needed.

Scan flush at the top
---------------------

``check-scan-flush-top`` first runs ``scripts/scan_chains.tcl`` on the partition's database
(``scan_chan_database``). That gives the partition's netlist and the length and polarity of each
of its 17 chains. ``scripts/scan_chains_top.tcl`` then reads the top's database
(``scan_top_database``), writes its netlist with ``write_verilog``, and traces each of the 19
chains from ``scan_in[c]`` through buffers and inverters to ``scan_out[c]``. Where a chain
reaches a ``d2d_chan`` instance at ``scan_in[c]``, the trace adds that partition chain's length
and polarity and goes on from the instance's ``scan_out[c]``. The top's own scan flops and
lockup latch count as in the partition: ``SDFHx1`` inverts, ``DLLx1`` does not.

``rtl/d2d_top.v`` and the netlists of runs T4, T5 and T6 wire the chains so:

.. list-table::
   :header-rows: 1

   * - Chains
     - From ``scan_in[c]``
     - To ``scan_out[c]``
   * - 0 to 15 (``clk_link``), 16 (``clk_ring``)
     - through the input buffer to ``gen_chan[0]``; each partition's ``scan_out[c]`` drives the
       next one's ``scan_in[c]`` on one net without buffers (``scan_link``)
     - from the last partition's lockup latch through the output buffer; no top flop or latch
   * - 17 (``clk_ring``)
     - through hold buffers and ``scan_in_17_buffer`` to 1,340 top flops
     - from the last flop's QN through ``scan_out_17_buffer``; no lockup latch
   * - 18 (``clk_link``, then ``clk_ring``)
     - 4 ``clk_link`` flops, ``scan_lockup_18`` (``DLLx1`` on ``clk_link``), 1,340 ``clk_ring``
       flops
     - from the last flop's QN through ``scan_out_18_buffer``; no lockup latch

The RTL ties ``scan_out[18:17]`` low; ``flow/d2d_top/scan.tcl`` takes the tie off and stitches
chains 17 and 18. The trace fails on a net that reaches no chain element or more than one, a
chain that ends on another port, a chain that enters a partition at another bit than its own, a
partition chain input that no chain reaches, and a top scan flop or lockup latch on no chain. It
writes ``chains.hex`` (bit 20 the polarity, bits 19:0 the length) and ``chains.txt`` (each
chain's path: the ports, each partition passed with its chain's length and polarity, each run of
top flops with its first and last flop, and the lockup latches).

``scripts/scan_flush_top_tb.sv`` simulates the top's netlist in Icarus, the partition's netlist
filling every ``d2d_chan`` instance, with the cell models of "Scan flush". ``NUM_CH`` is the
number of ``d2d_chan`` instances in the netlist; a port width that Icarus warns of fails the
target. ``clk_link`` and ``clk_ring`` run at 100 MHz in phase in ``shift``, after one reset of
40 ns. ``scan_in`` changes 2 ns after each rising edge. ``scan_out`` is read 8 ns after it: the
partition chains end on a lockup latch, open then, and chains 17 and 18 end on a flop, whose
output holds from the edge. Each chain takes 64 bits as in "Scan flush". The watchdog ends the
run 10 cycles after the longest chain and the pattern.

The target ran on commit e108b36 with the scripts of this section added, with run R7's
partition (``build/d2d_chan/6_3_final.odb``), on three routed tops. Run T4:
``make check-scan-flush-top scan_top_database=build/h_top2/t4/final.odb checks_build=build/h11``;
its top was built on R6's partition views, whose ports are R7's. Runs T5 and T6, both built on
R7, each with the defaults while its ``final.odb`` was in ``build/d2d_top`` (T5's of 11:24 UTC,
T6's of 12:29 UTC): ``make check-scan-flush-top checks_build=build/h11/t5`` and
``checks_build=build/h11/t6``.

.. list-table::
   :header-rows: 1

   * - Top
     - Result
     - Figures
   * - run T4
     - PASS
     - 62,372 flops on 19 chains, 2,684 of them the top's; no top scan flop or latch and no
       partition chain input left out. Chains 0 to 15: six partition chains of 604 to 606 flops
       each, 3,624 to 3,636 flops; chain 16: 1,632 (6 x 272); chain 17: 1,340; chain 18: 1,344.
       All 19 are upright: a partition chain that inverts does so six times, and chains 17 and 18
       hold an even number of flops. 1,216 bits compared (64 in each chain) over 3,700 cycles, no
       miss. 14 min 28 s, 13 min 17 s of them in Icarus (3.2 GB resident).
   * - run T5
     - PASS
     - the same figures, chain by chain: the same 19 lengths and polarities, and the same first
       and last flops of chains 17 and 18. 14 min 15 s.
   * - run T6
     - PASS
     - the same 19 lengths and polarities as T4 and T5; chains 17 and 18 hold other flops in
       another order (chain 18 starts at ``u_clk_mon.gray_q[0]``). 15 min.

The check was seen to fail on bad inputs, each a scratch copy of run T4's top. The first two ran
the whole target (``scan_top_netlist``, ``scan_top_chains``); the databases ran the trace alone
(``DATABASE``, ``CHAN_CHAINS`` and ``OUT_DIR`` as the target sets them), and the first of them the
whole target too, which stopped at the trace.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the netlist with ``scan_in[2]`` and ``scan_in[3]`` of ``gen_chan[3]`` swapped
       (``scan_top_netlist``)
     - BENCH FAIL: 67 misses; the 20 printed are on chains 2 and 3, from cycle 3,624 (MISS chain 2
       cycle 3624: scan_out 1, expected 0)
   * - ``chains.hex`` with chain 5 one flop longer, 3,631 (``scan_top_chains``)
     - BENCH FAIL: 34 misses, all on chain 5, from cycle 3,632 (MISS chain 5 cycle 3632:
       scan_out 1, expected 0)
   * - the database with ``gen_chan[3]``'s ``scan_in[5]`` taken off its net
     - SCAN TRACE FAIL: chain 5 breaks: net scan_link[56] after 1815 flops reaches no chain
       element
   * - the database with the same two inputs of ``gen_chan[3]`` swapped
     - SCAN TRACE FAIL: chain 2 enters gen_chan[3].u_chan/scan_in[3]
   * - the database with ``gen_chan[2]``'s ``scan_in[4]`` moved to the net of its ``scan_in[3]``
     - SCAN TRACE FAIL: chain 3: net scan_link[37] after 1210 flops reaches 2 chain elements:
       gen_chan[2].u_chan/scan_in[4], gen_chan[2].u_chan/scan_in[3]
   * - the database with chain 5 passing ``gen_chan[2]`` by
     - SCAN TRACE FAIL: 1 partition chain inputs are reached by no chain
       (``gen_chan[2].u_chan/scan_in[5]``)
   * - the database with one flop of chain 17 taken out of it
     - SCAN TRACE FAIL: 1 top scan flops or latches are on no chain
   * - the database with the inputs of ``scan_out_17_buffer`` and ``scan_out_18_buffer`` swapped
     - SCAN TRACE FAIL: chain 17 ends on scan_out[18]

Still open:

- The flush is logic only: no delays but the models' 50 ps on flop and latch outputs, so hold
  on the chains and on the lockup latches' hand-over between partitions is left to static
  timing in ``shift``.
- ``clk_link`` and ``clk_ring`` run in phase; a phase between them was not simulated.
- The top's four reset synchronizer flops (``DFFASRHQNx1``) are on no chain, as
  ``flow/d2d_top/scan.tcl`` stitches ``SDFH`` flops only.
- Run T4's flush pairs its top with R7's partition netlist, not with R6's, on which T4 was built.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA (``sta``), one session for each corner (SS, FF) and
mode (``func``, ``shift``), because generated and propagated clock latencies mix between corners
in one session. It reads the corner's LVT and SLVT Liberty and ``fakeregfile_64x64.lib``, the
partition's final netlist (module ``d2d_chan``), then the top's, and links ``d2d_top``. The top's
SPEF is read once and the partition's SPEF once for each instance, with ``-path``. The top's SDC
(``constraints/d2d_top.sdc``) is sourced with the clock tree marked built, so clocks propagate,
and its 5% and 10% derates hold. At most 0.1% of the drivers may lack parasitics, since a
partition whose SPEF did not attach leaves all its drivers bare.

The worst setup and hold slack is taken over every path through a pin of a ``d2d_chan`` instance:
partition to partition, top logic or ports into a partition, and partition to top logic or
ports. In ``func`` at each corner, the late arrival of each clock's rising edge (with the 5% late
derate) is read at the clock pin of every register of the block, in every partition and at the
top. Insertion delay is the latest arrival and must stay within 595 ps at SS; skew is the latest
less the earliest and must stay within 100 ps at SS and at FF, for each clock. The partitions'
clock pins are read at the first cell input inside each partition on the pin's net, which sits
behind the same wire in every partition, and must lie within 30 ps of one another at each corner.
``shift`` runs the same trees, so ``func`` stands for both. The check also reports, for each
clock, the mean arrival of the top's own registers, from which the top's sign-off counts the port
budgets (signoff's ``sdc.tcl`` leaves the partitions' instances out), and the mean over every
register, from which this session counts them; each is midway between early and late, as
``sdc.tcl`` takes it. The pin spread was seen to fail on run T8 (41.2 ps on ``clk_link`` and 84.8
ps on ``clk_ring`` at SS, ``runs/t8_top_route/flat_clock_check_ss.txt``). Reports go to
``checks_build/flat``: ``CORNER_MODE.setup.txt``, ``.hold.txt``, ``.annotation.txt`` and, in
``func``, ``CORNER_func.clock.txt``.

The inputs default to ``signoff``'s own outputs of each level's run (``flat_chan_signoff``,
``flat_top_signoff``). While they do not exist the check fails, naming the missing files.
``flat_parasitics=0`` reads the netlists without parasitics; such a run always fails, and its
figures are estimates.

IR-drop sum
-----------

``scripts/ir_sum.tcl`` reads the ``ir`` check of each level's ``report.json`` (``ir_chan_report``,
``ir_top_report``): the drop of each rail (items ``drop/VDD``, ``drop/VSS``) as a share of the
supply. The partition's drop from its pins and the top's drop to the partition pins add, so each
rail's sum must stay within 3%. A missing report, a missing ``ir`` check, a rail measured at one
level only, or an item without a figure fails.

Guard bands
-----------

``scripts/guard_bands.py`` holds each build a guard band inside the specification's limits, so that
the noise between two builds of one commit cannot cross a limit (Edisto-D2D specification, section
Margins; release 1.0's rebuild from an empty build folder crossed four). The bands are named in
``scripts/guard_bands.toml``: slew and capacitance at most 95% of their limits at every corner and
mode of each level, each level's sign-off setup at least +5 ps and hold at least +2 ps, sign-off's
routing check passed, the flat window at least +10 ps (boundary setup at SS and hold at FF in
``func``), ``clk_link`` insertion at most 580 ps at SS and ``clk_ring`` skew at most 80 ps at SS and
FF. It reads the electrical, slack and routing checks of both levels' ``report.json``
(``flat_chan_signoff``, ``flat_top_signoff``) and the flat check's ``SS_func.log`` and
``FF_func.log``, so ``check-guard-bands`` runs after ``check-flat-timing`` in both check sets. Each
band prints MET, MISS, or LISTED where ``guard_bands.toml`` lists a miss with its best figure and
cause (a band that three different, well-founded attempts missed). A miss not listed fails the
check; so does a report or log without the figure (exit 2).

Seen to fail on commit 8957ccc: on release 1.0's sign-off reports and flat logs it prints eight
misses (``d2d_chan`` slew 95.9% at FF in both modes and hold +1.3 ps; ``d2d_top`` slew 99.4% at FF
in both modes; flat setup +0.9 ps and hold +6.6 ps; insertion 587.4 ps) and ends ``GUARD BANDS
FAIL: 8 of 35 bands missed and not listed``; on a copy of the FF flat log without its boundary
hold line it ends ``GUARD BANDS FAIL: cannot read a figure: flat FF func log has no boundary hold
line``.

Floorplan figures
-----------------

``scripts/floorplan_figures.tcl`` gives the partition's outline ratio, width over height of its
die, and, in the top's database, the plain channel between each pair of neighbouring ``d2d_chan``
instances, west to east. Each channel must be at most 12 um wide, and each pair must face each
other across it.

Run record
----------

The checks were run on commit d14eaa6, whose RTL equals that of 0cd1370, with the scripts of
this page added. No level had been routed, and no ``signoff`` run of either level existed. The
databases were those in ``build/`` then: the partition's ``4_place.odb`` (9,948 scan flops), run
R3's placement of the partition before it (9,945), and run T1's top (``NUM_CH`` = 8). Command:
``make checks``, then the targets one by one where named.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``check-four-state``
     - PASS
     - ``d2d_chan``: 2,319 samples from 40 to 1,931 ns, 2 of 2 reads answered. ``d2d_top`` (6
       channels): 2,859 samples from 40 to 2,371 ns, 3 of 3 reads answered. No X or Z. Both
       levels took 2 min 18 s. The same figures with the working tree's uncommitted
       ``rtl/d2d_link_ctrl.v``.
   * - ``check-scan-flush``
     - PASS
     - 9,948 flops on 17 chains, none left out: 16 ``clk_link`` chains of 604 or 605 flops and a
       ``clk_ring`` chain of 272. The twelve chains of odd length invert, the five of even length
       are upright, and no chain holds an inverter. 1,088 bits compared (64 in each chain), no
       miss. The target took 4 min 25 s with the floorplan figures. R3's placement passed too
       (9,945 flops, 603 to 606 in the ``clk_link`` chains, nine chains inverted), as did a
       database of the partition after clock tree synthesis (``5_1_cts.odb``).
   * - ``check-flat-timing``
     - FAIL
     - cannot run: ``layout/final.v``, ``parasitics/SS.spef`` and ``parasitics/FF.spef`` of both
       levels are missing.
   * - ``check-flat-timing flat_parasitics=0``, netlists of R3 and T1
     - FAIL
     - 8 partitions, 9,576 boundary pins, 77,560 ``clk_link`` and 4,903 ``clk_ring`` registers.
       Without parasitics and without a clock tree, ``clk_link`` reaches the registers 89.8 to
       98.3 ns late, so every slack is meaningless (worst boundary setup slack -51.6 ns at SS in
       ``func``). About 15 min for each corner and mode.
   * - ``check-ir-sum``
     - FAIL
     - cannot run: ``build/signoff/d2d_chan/report.json`` is missing.
   * - ``check-floorplan-figures``
     - PASS
     - partition die 148.824 x 124.200 um, 1.198:1 (R3: 148.878 x 124.200 um, 1.199:1); seven
       channels of 11.664 um in T1's top.

The partition's utilization is 50.0% in run R3: 8,017.5 um2 of cells and 936.3 um2 of macros in
a core of 146.718 x 122.040 um (``scripts/check_floorplan.tcl``).

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``check-four-state``
     - ``four_state_plusargs=+no_reset``: ``rst_n`` is never asserted
     - FAIL: from 40.8 ns ``fab_tx_ready``, ``fab_rx_valid`` and ``phy_tx_lane`` are X; 6,388
       misses in ``d2d_chan`` and 47,251 in ``d2d_top``; no read answered
   * - ``check-four-state``
     - a copy of ``rtl/`` whose ``d2d_ring_seg`` leaves ``out_vld_q`` out of its reset
       (``four_state_rtl_dir``)
     - FAIL: ``ring_out_vld`` of ``d2d_chan`` is X at 61.2 ns; at the top, 0 of 3 reads answered
   * - ``check-scan-flush``
     - a copy of R3's netlist whose flop ``u_bond_mon/g_bond[112].u_gen/state_q[0]`` (chain 2)
       has SI tied to 0 (``scan_netlist``)
     - FAIL: 32 misses on chain 2, each a 1 read as 0
   * - ``check-flat-timing``
     - no routed data
     - FAIL, naming the missing files
   * - ``check-ir-sum``
     - two reports written by hand: VDD 0.82% in the partition and 2.30% at the top, VSS 0.70%
       and 1.50%
     - FAIL: VDD 3.12%, over 3%; the same pair with the top's VDD at 1.90% passes (2.72%)
   * - ``check-floorplan-figures``
     - a copy of T1's top with ``gen_chan[4].u_chan`` moved 1 um east
     - FAIL: the channel from ``gen_chan[3]`` to ``gen_chan[4]`` is 12.664 um

Run record on the routed levels
-------------------------------

The checks ran again on the routed partition of run R7 (``build/d2d_chan/6_3_final.odb``,
``6_3_final.v`` and ``6_3_final.spef``; make ``route-chan`` on commit a04b0ed) and the routed top of
run T7 (``build/t7_top``, commit 9e5689c), with the scripts of the commit that records this
section. Flat timing read the partition's netlist and the flow's SPEF of it, since ``signoff``'s
partition folder keeps no netlist, and the top's netlist and SPEF from ``signoff``'s T7 run.

.. list-table::
   :header-rows: 1

   * - Target and command
     - Result
     - Figures
   * - ``make check-four-state checks_build=build/checks_t7``
     - PASS
     - ``d2d_chan``: 2,319 samples, 2 ring frames; ``d2d_top``: 2,859 samples, 3 ring frames; no
       X or Z
   * - ``make check-scan-flush scan_database=build/d2d_chan/6_3_final.odb checks_build=build/checks_r7``
     - PASS
     - 17 chains, 604 to 606 flops in chains 0 to 15 and 272 in chain 16; 1,088 bits compared
       over 670 cycles, no miss
   * - ``make check-scan-flush-top scan_top_database=build/t7_top/final.odb checks_build=build/checks_t7``
     - PASS
     - 19 chains, entering at ``gen_chan[5]`` and leaving from ``gen_chan[0]``; 3,624 to 3,636
       flops in chains 0 to 15, 1,632 in chain 16, 1,340 and 1,344 in chains 17 and 18; no miss
   * - ``make check-flat-timing checks_build=build/checks_t7b flat_chan_netlist=build/d2d_chan/6_3_final.v flat_chan_parasitics=build/flat_chan flat_modes=func``,
       and ``shift`` from the same command without ``flat_modes`` (``build/checks_t7``)
     - FAIL
     - 24 of 379,041 drivers unannotated (577 outputs on no net left out). Boundary setup +3.0 ps
       (SS ``func``), +140.0 ps (FF ``func``), +557.9 ps (SS ``shift``); boundary hold +1.7 ps (SS
       ``func``), +5.9 ps (SS ``shift``), -22.1 ps (FF ``func``) and -20.5 ps (FF ``shift``), on
       ``phy_rx_lane`` and ``fab_tx_data`` inputs into ``gen_chan[5]``. ``clk_link``: 58,195
       registers, 539.0 to 620.6 ps, 81.6 ps of skew; ``clk_ring``: 4,332 registers, 416.6 to
       585.2 ps, 168.7 ps of skew
   * - ``make check-ir-sum``
     - PASS
     - VDD 0.511% + 0.347% = 0.858%, VSS 0.647% + 0.348% = 0.995%, against 3%
   * - ``make check-floorplan-figures checks_build=build/checks_t7 floorplan_top_database=build/t7_top/placed.odb``
     - PASS
     - outline 148.824 x 124.200 um (1.198:1); five channels of 11.880 um

``scripts/slvt_share.tcl`` (the SLVT share, outside ``make checks``) passes on R7's
``4_place.odb`` (1 of 54,678 cells) and on revision B's ``6_final.odb`` (55 of 58,618, 0.09%); on a copy of that
placement with two of every three LVT cells turned into their SLVT twins (``build/slvt_bad``) it
prints ``SLVT SHARE FAIL`` at 66.67% and exits 1.

On run T8 (T7's clock tree, with the PHY outputs' hold repaired; ``checks_build=build/checks_t8``,
the same flat command with both modes): the top's scan flush passes, and flat timing fails with
``clk_link`` insertion 539.3 to 609.0 ps (69.8 ps of skew), ``clk_ring`` skew 166.3 ps, and
boundary hold -17.2 ps (FF ``func``) and -15.9 ps (FF ``shift``) into ``gen_chan[5]``; boundary
setup is +8.4 ps (SS ``func``), +146.1 ps (FF ``func``), +548.8 ps (SS ``shift``) and +739.0 ps
(FF ``shift``), and boundary hold at SS +3.8 ps (``func``) and +8.5 ps (``shift``).
``make check-ir-sum`` on T8's sign-off report adds 0.511% + 0.338% = 0.849% on VDD and 0.647% +
0.339% = 0.986% on VSS.

The first flat run in ``func`` failed setup by 609.8 ps on scan inputs (SI pins) of the partitions:
at the top a chain passes from one partition's ``scan_out`` to the next one's ``scan_in``, which
the partition's SDC excepts in ``func`` and the top's SDC does not reach. The flat session now
applies the partition's exception to those pins, and the run in the table is the one after it.
On run T6 (chains from west to east) the same check had read ``clk_link`` insertion 602.7 ps and
``clk_ring`` skew 115.4 ps.

Open items
----------

- Flat timing fails on T7 and T8 (above): insertion, ``clk_ring`` skew and hold at FF into the
  far partition, all from the spread of the partitions' clock pins (T8: 41 ps at SS, 84 ps at FF).
- The new exception in the flat session was not run on a bad input of its own; a database with no
  partition ``scan_in`` pin makes it stop with FLAT TIMING FAIL.
- The four-state simulation starts from X only. Icarus has no random start; ``signoff``'s
  gatesim runs random starts and all ones on the netlists.
- Insertion delay and skew count registers only, not the replay macros' clock pins.
- ``make checks`` is not part of CI; ``make signoff`` runs it after the levels.

Run record on run T15
---------------------

The checks ran on the routed partition of run R8 and its revision B, and on the routed top of
run T15 after its ECO (``build/d2d_top``; flow of commits 9c3d200 and 77942cb), with the inputs
that ``make checks`` and ``make checks-b`` name by default: sign-off's folders of R8, revision B
on R8 and T15. ``make checks`` and ``make checks-b`` ran side by side in 37 minutes and ended
CHECKS PASS.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A
     - Revision B
   * - ``check-four-state``
     - PASS
     - PASS (``four_state_rtl_dir=build/rev_b/rtl``)
   * - ``check-scan-flush``
     - PASS
     - PASS (the ECO's database)
   * - ``check-scan-flush-top``
     - PASS (the six partitions in the top's chains)
     - PASS (revision B's partition netlist)
   * - ``check-flat-timing``
     - PASS: ``clk_link`` insertion 547.7 to 587.4 ps at SS, skew 39.7 ps (SS) and 38.7 ps (FF);
       the partitions' pins within 11.3 ps and 10.9 ps; boundary setup +0.9 ps at SS, hold
       +6.6 ps at FF in ``func`` and +7.3 ps in ``shift``
     - PASS: insertion 587.0 ps; boundary setup +1.4 ps at SS, hold +5.2 ps at FF in ``func``
   * - ``check-ir-sum``
     - PASS: 2.331% on VDD, 2.540% on VSS
     - PASS: 2.330%, 2.541%
   * - ``check-floorplan-figures``
     - PASS
     - PASS (the outline is frozen by the ECO; revision A's figures stand)

The record of run T14 (Runs, T14), where flat timing failed on insertion (605.1 ps) and on
``fab_rx_ready`` setup (-14.2 ps), is in the run's own record.

The flat check's clock lines, and the two port-reference means, are in
``runs/t14_top_route/flat_check.txt`` and ``flat_check_b.txt``.

Run record on release 1.0
-------------------------

``make signoff`` ran ``make checks`` and ``make checks-b`` side by side on commit 8118bd2 in a fresh
clone (Runs, Release 1.0): 2,050 s and 2,044 s, both CHECKS PASS. Every figure of the table above
came out the same, since the release run's layouts equal R8's, revision B on R8's and T15's;
excerpt in ``runs/release_1_0/checks.txt``.

Two scripts serve the release record and are not part of ``make checks``:

- ``scripts/release_provenance.py`` compares every source input that a sign-off report lists
  (outside ``build/``) with a checkout, by sha256. Seen to fail once: with a line added to
  ``tb/d2d_chan_tb.sv`` in a copy of the checkout it printed ``DIFFERS tb/d2d_chan_tb.sv`` and
  ``PROVENANCE FAIL: 1``.
- ``scripts/gds_same.py`` compares two GDS record by record with the write dates of BGNLIB and
  BGNSTR set aside. Seen to fail once on two different layouts (the release run's revision A and
  revision B partitions: ``GDS DIFF``) and once on a GDS cut after 1,000 bytes (``GDS ERROR``).

Views against the flat layout
-----------------------------

The Edisto-D2D specification, section Partition views, and design review DR-10 and DR-11 ask two
things: views whose input checks carry the partition's own variation, and a check that the views
never read easier than the flat layout.

The writing
~~~~~~~~~~~

``flow/d2d_top/abstract.tcl`` writes each corner's view with ``write_timing_model`` (OpenSTA) on
the partition alone: its database and parasitics, ``constraints/d2d_chan.sdc`` with the driving
cell made void, propagated clocks, source latency 0. The writer times every arc at the ports'
transitions and writes it as one value, and it writes one clock-to-output arc per output, from the
latest path. The top delivers slow edges and reads the outputs' hold on those arcs (subsection The
check, below), so the views are written as follows:

- The writer runs 20 times per corner. The transition on ``clk_link`` and ``clk_ring`` takes 0,
  50, 100 and 150 ps (``view_clock_slews``), the one on the data inputs 0, 10, 20, 40 and 80 ps
  (``view_data_slews``). The axes run past the slews of run T16 on R9 at SS: up to 113.4 ps at
  ``clk_link``, 90.9 ps at ``clk_ring``, 72.9 ps at P0's ``rst_n``. ``scan_in`` stays at 0 ps:
  the top's scan wires reach 5,392.8 ps there (T16, SS), past any axis. The 20 views go to
  ``views/written/slews/``.
- At each clock slew, without derates as the writer times, ``abstract.tcl`` tables every
  output's latest and earliest arrival from its paths
  (``views/written/d2d_chan_CORNER.arrivals.tsv``).
  ``scan_out`` has no max path in ``func``; its latest arrival is its driver's plus the wire that
  its earliest path shows, within 0.000 ps of the path on every output that has both (R9).
- ``flow/d2d_top/view_slews.py`` merges the 20 views into ``views/written/d2d_chan_CORNER.lib``.
  Clock-to-output arcs become tables of the clock pin's ``input_net_transition`` and the load,
  clock tree paths tables of the clock pin's transition, and check arcs tables of
  ``related_pin_transition`` and ``constrained_pin_transition``. It stops when the views differ
  beyond their numbers or a clock-to-output table moves with the data slew.
- Each output gains a second clocked arc, its early one: the late table less the output's latest
  minus earliest arrival at each clock slew, with ``sdf_cond : "early_clock_to_output"`` and
  ``min_delay_flag : true``. OpenSTA takes the later arc for max and the earlier for min. It drops
  a second arc of the same pin pair and timing type unless its ``sdf_cond`` differs, and ignored
  ``min_delay_flag`` alone.

This writing (``abstract.tcl``, ``view_slews.py``, ``view_variation.tcl`` and ``.py``,
``flow/d2d_top/top.mk``) was run only in a scratch copy of ``flow/d2d_top``, on copies of R9's
``6_3_final.odb`` and its SPEF extracted again with the kit's rules; from those copies the scripts
as before write R9's views again, line for line, at SS and FF. No build has written its views this
way yet: the first is the next ``make signoff``. Run T17's views were written the old way: once per
corner at 0 ps on every port, one clock-to-output arc per output, ``rst_n``'s arc the writer's
raised by its delta, and the variation timed at 0 ps only.

The correction
~~~~~~~~~~~~~~

``write_timing_model`` sets derates aside. The top's SDC derates every cell's delay by 5%, the
view's delay arcs among them, so those stay as written. A check arc takes no derate at the top.
``flow/d2d_top/view_variation.tcl`` sources ``flow/d2d_top/abstract.tcl`` (same database,
parasitics, SDC with the driving cell made void, propagated clocks, source latency 0), then times
every data input of the partition alone twice: with the derates and without. For each pin, check
(setup, hold), related clock and data edge it writes::

  delta = worst slack without derates - worst slack with derates   (ps)

The derates are read from ``constraints/d2d_top.sdc`` (``variation_derate`` 0.05 on cells and
nets, ``typical_only_derate`` 0.10 on ``fakeregfile_64x64``); the session stops if
``constraints/d2d_chan.sdc`` sets other values. ``flow/d2d_top/view_variation.py`` adds delta to
every value of the pin's ``rise_constraint`` (rising data) or ``fall_constraint`` (falling data) of
its setup or hold arc; a negative delta is kept at 0. It stops on a check arc without a figure.

Delta is timed at 0 ps on the clock and the data pin, the first row and column of each check
table. Each later row, a later clock slew, also gains ``variation_derate`` times the growth of the
partition's clock latency over the first row, which the row's own values give (its setup arc lower,
its hold arc higher): the derates make the capture clock early for setup and late for hold, so
their difference grows with the latency, 0.9 ps on ``phy_rx_lane``'s setup at SS (T16 on R9).
``view_variation.tcl`` writes the derate in the table's head (``# variation_derate``).

``rst_n`` has no recovery check: both SDCs bound it with ``set_max_delay -ignore_clock_latency``
(``crossing_bound``, 888.8 ps). The writer writes its arc as the inside's delay and check less the
capture clock's latency inside, and the top's bound ignores the latency on its own side only (T16
on R9: 93.6 to 100.3 ps easier at SS than flat). ``view_variation.tcl`` times ``rst_n``'s setup
slack with the derates at each data slew of the view's axis and writes ``crossing_bound`` less that
slack in the column ``arc_ps``; ``view_variation.py`` sets ``rst_n``'s setup tables to those
figures on every row, in place of raising them.

Both checks are corrected at every corner, TT included, each from its own corner's session: the
top's sign-off reads setup and hold at SS, TT and FF, and the top's SDC derates every corner
alike. The abstract rules of ``flow/d2d_top/top.mk`` (revision A and B) write the writer's views to
``views/written/slews/``, ``view_slews.py``'s merge to ``views/written/`` with the tables
``d2d_chan_CORNER.arrivals.tsv`` and ``d2d_chan_CORNER.variation.tsv`` beside it, and the
corrected view in the place the top reads. With one view per corner, a corner took about 8 min with
4 threads on release 1.0's partition (two timing passes of 599 inputs, 183 s and 206 s at SS). In
the scratch copy on R9, with 4 threads, a corner took about 8 min with the 20 views against 5 min
with one; the view grows from 1.0 to 3.8 MB. OpenSTA reads all three corners, and
``handoff/liberty_supplies.py`` passes on the SS view.

Figures on release 1.0's partition (``build/d2d_chan/6_3_final.odb`` and its SPEF), commit
02b5b34 plus the correction (2,352 constraint tables a view):

.. list-table::
   :header-rows: 1

   * - Pin, check, edge
     - SS: with / without derates, delta
     - FF: with / without derates, delta
   * - ``fab_tx_valid`` setup, rise (into ``u_tx_build/u_skid_gate1/u_icg/ENA``)
     - 219.7 / 228.0 ps, +8.2 ps
     - 289.1 / 294.0 ps, +4.8 ps
   * - ``fab_tx_valid`` hold, rise (into ``u_tx_build/skid_count_q[0]``)
     - -72.0 / -57.8 ps, +14.2 ps
     - -60.2 / -51.7 ps, +8.5 ps
   * - ``fab_rx_ready`` setup, rise (largest setup delta)
     - 326.3 / 342.8 ps, +16.5 ps
     - 358.8 / 368.7 ps, +9.9 ps
   * - ``fab_rx_ready`` hold, fall (largest hold delta at FF)
     -
     - -84.6 / -76.1 ps, +8.6 ps
   * - ``phy_rx_lane[0]`` hold, rise
     -
     - -68.7 / -60.7 ps, +8.0 ps
   * - ``fab_tx_data[0]`` hold, rise
     -
     - -73.1 / -66.8 ps, +6.4 ps
   * - ``ring_in_vld`` hold, rise
     -
     - -14.1 / -9.4 ps, +4.6 ps
   * - ``rst_n`` setup (recovery into ``u_reset_link/u_first``)
     - 872.5 / 873.9 ps, +1.5 ps
     - 877.8 / 878.6 ps, +0.8 ps

Over all inputs, delta on ``clk_link`` arcs is +1.5 to +16.5 ps for setup and +10.4 to +14.2 ps
for hold at SS, +0.8 to +9.9 ps for setup and +6.1 to +8.6 ps for hold at FF.
These are the deltas of the single view, at 0 ps. With the writing above, ``rst_n``'s setup arc
is set, not raised: 888.8 - 872.5 = 16.3 ps at SS on these figures.

The check
~~~~~~~~~

``make check-view-vs-flat`` (``scripts/checks.mk``; not part of ``make checks``) runs
``scripts/view_vs_flat.tcl`` in ``func`` at SS and at FF: first on the top's database
(``view_flat_top_database``, default ``build/d2d_top/final.odb``) with the views of
``view_flat_views`` (default ``build/d2d_chan/views``) and the top's sign-off parasitics, both
corners at once; then on the flat block, both corners at once (it sources
``scripts/flat_timing.tcl`` with the flat check's inputs). Each session writes every partition pin's
worst setup and hold slack: a leaf pin of the view at the top; flat, the least slack of the leaf
pins across the boundary (an input's loads inside the partition, an output's loads in the top).
``scripts/view_vs_flat.py`` compares setup at SS and hold at FF and prints a FAIL line for each pin
whose views read more than 1 ps easier (``MARGIN_PS``, from the Edisto-D2D specification, section
Partition views), or where the flat layout times a check and the views none; it leaves out the clock
pins, which carry no data check. It then prints each pin class's count failing and views minus flat
(least / median / most). Exit 1 on any FAIL.

One port reference. ``constraints/d2d_top.sdc`` counts every port budget from the register clock
pin that ``at_mean_arrival`` (sign-off's ``sdc.tcl``) picks nearest the mean arrival of the
clock's registers. ``sdc.tcl`` leaves macros out, so on the views it means the top's own
registers (7 on ``clk_link``, mean 521.5 ps at SS and 355.6 ps at FF); flat it means all 58,195
(528.1 ps, 372.8 ps) and picks a register inside a partition. Until commit 3c12b8d each session
used its own, and that difference was the comparison's: 10.9 ps of ``fab_tx_valid[1]``'s 11.8 ps
at SS, 17.2 ps on every port's hold at FF. The top's sign-off reads the views, so its pin is the
one the budgets mean there. The views session writes the pin it took for each clock into its
table's head (``# reference``) with that pin's arrival; the flat session reads that table
(``VIEW_VS_FLAT_REFERENCE``) and its ``at_mean_arrival`` answers with the same pin. The
comparison fails if the two tables name different pins. On release 1.0 both sessions take
``u_reset_link.u_first/CLK`` for ``clk_link`` and read its arrival alike to 0.1 ps (early / late
485.5 / 557.7 ps at SS, 331.4 / 380.1 ps at FF). Nothing else in the comparison differs: both
sessions read the same SDC, libraries, top parasitics, driving cells and loads.

Run on commit 3c12b8d with ``make check-view-vs-flat`` on copies of release 1.0's files in a
build folder (the top's ``final.odb`` of run T15; the sign-off netlists and SS and FF parasitics
of ``d2d_top`` and ``d2d_chan``), once with release 1.0's views as written, the bad input, and
once with the corrected views of the section above (``view_flat_views``). Each run took 3 min
51 s: about 20 s for the two views sessions, 3.5 min for the two flat ones. Both fail::

  views as written:  VIEW VS FLAT FAIL: 13085 pin checks read easier on the views than flat
  corrected views:   VIEW VS FLAT FAIL: 10399 pin checks read easier on the views than flat

The check also fails on a copy of the corrected run's tables whose ``flat_SS.tsv`` names another
``clk_link`` reference pin (``clk_link's port budgets count from u_reset_link.u_first/CLK on the
views and from gen_chan[2].u_chan/u_tx_build/skid1_q[35]$_DFF_P_/CLK flat``), and a flat session
stops when the views session's table is missing.

Setup at SS, pin checks failing, and views minus flat in ps (the old comparison: the tables of
commit 8df8a84 on the same files and corrected views, its most only):

.. list-table::
   :header-rows: 1

   * - Pins
     - 8df8a84, corrected: failing, most
     - 3c12b8d, as written: failing, least / median / most
     - 3c12b8d, corrected: failing, least / median / most
   * - ``phy_rx_lane`` (1,824)
     - 1,824, +4.8
     - 1,824, +2.2 / +5.2 / +7.2
     - 0, -9.6 / -7.4 / -6.1
   * - ``fab_tx_data`` (1,536)
     - 938, +3.4
     - 850, -1.3 / +1.2 / +4.0
     - 0, -11.6 / -9.5 / -7.5
   * - ``fab_tx_valid`` (6)
     - 6, +4.1
     - 1, -1.6 / +0.3 / +1.5
     - 0, -9.8 / -7.9 / -6.8
   * - ``fab_rx_ready`` (6)
     - 6, +5.0
     - 6, +7.9 / +10.0 / +10.6
     - 0, -8.6 / -6.5 / -5.9
   * - ``ring_in_dat``, ``ring_in_vld`` (102)
     - 36, +13.7
     - 40, -28.0 / -1.1 / +21.9
     - 36, -35.7 / -8.5 / +13.7
   * - ``rst_n`` (6)
     - 6, +96.7
     - 6, +92.2 / +93.1 / +98.2
     - 6, +90.7 / +91.6 / +96.7
   * - ``phy_tx_lane`` (1,824)
     - 1,815, +5.0
     - 1,824, +11.4 / +13.3 / +15.9
     - as written
   * - ``fab_rx_data`` (1,536)
     - 1,536, +5.1
     - 1,536, +12.2 / +13.6 / +16.0
     - as written
   * - ``fab_rx_valid``, ``fab_tx_ready`` (12)
     - 12, +5.0
     - 12, +12.4 / +13.8 / +15.9
     - as written
   * - ``ring_out_dat``, ``ring_out_vld`` (102)
     - 53, +17.8
     - 54, -28.0 / +11.7 / +21.9
     - 53, -35.7 / +2.2 / +17.8

Hold at FF, the same columns:

.. list-table::
   :header-rows: 1

   * - Pins
     - 8df8a84, corrected: failing, most
     - 3c12b8d, as written: failing, least / median / most
     - 3c12b8d, corrected: failing, least / median / most
   * - ``phy_rx_lane`` (1,824)
     - 0, -7.8
     - 1,824, +11.7 / +12.8 / +14.4
     - 1,824, +4.3 / +4.9 / +6.1
   * - ``fab_tx_data`` (1,536)
     - 0, -5.6
     - 1,536, +12.6 / +13.7 / +15.4
     - 1,536, +6.3 / +7.1 / +8.2
   * - ``fab_tx_valid`` (6)
     - 0, -8.5
     - 6, +12.4 / +12.8 / +13.7
     - 6, +4.0 / +4.5 / +5.4
   * - ``fab_rx_ready`` (6)
     - 0, -7.8
     - 6, +12.8 / +13.3 / +14.2
     - 6, +4.7 / +5.2 / +6.1
   * - ``ring_in_dat``, ``ring_in_vld`` (102)
     - 102, +16.5
     - 102, +5.7 / +9.4 / +21.2
     - 102, +1.4 / +4.8 / +16.5
   * - ``scan_in`` (102)
     - 0, -15.8
     - 0, -62.4 / -21.3 / -7.8
     - 0, -70.4 / -29.3 / -15.8
   * - ``phy_tx_lane`` (1,824)
     - 1,824, +17.8
     - 1,824, +1.5 / +3.0 / +3.9
     - as written
   * - ``fab_rx_data`` (1,536)
     - 1,536, +135.9
     - 1,536, +45.6 / +97.6 / +122.0
     - as written
   * - ``fab_rx_valid``, ``fab_tx_ready`` (12)
     - 12, +34.6
     - 12, +19.3 / +20.2 / +20.8
     - as written
   * - ``ring_out_dat``, ``ring_out_vld`` (102)
     - 86, +16.5
     - 86, -3.7 / +8.4 / +21.2
     - 86, -3.7 / +3.8 / +16.5
   * - ``scan_out`` (102)
     - 16, +13.0
     - 0, -33.2 / -18.7 / -0.9
     - 0, -39.3 / -26.1 / -0.9

The correction does its part: at one reference the corrected views pass setup at SS on every
``clk_link`` input, where the views as written read ``fab_rx_ready`` 10.6 ps and ``phy_rx_lane``
7.2 ps easier. ``fab_tx_valid[1]`` reads 12.7 ps as written, 4.5 ps corrected and 11.8 ps flat
at SS. The old comparison's 17.2 ps offset had hidden the inputs' hold at FF, which reads 4.0 to
8.2 ps easier on the corrected views. What remains is the views' own, in three causes:

- Clock slew at the partition's clock pins. The writer times the inside from an ideal edge at
  ``clk_link`` and ``clk_ring`` (``abstract.tcl`` makes ``set_driving_cell`` void on every
  input and sets no transition): 0 ps. At the top the clock reaches ``clk_link`` at 74.1 to
  107.3 ps at SS and 71.1 to 104.5 ps at FF, ``clk_ring`` at 39.6 to 85.7 ps and 36.3 to 82.5 ps.
  The partition alone with ``abstract.tcl``'s settings clocks
  ``u_lane_steer/phy_tx_lane[187]$_DFF_P_`` 173.2 ps after the pin with a 0 ps edge and
  188.7 ps with ``gen_chan[5]``'s 107.3 ps at SS; flat it is clocked 188.9 ps after the views'
  pin arrival. ``u_lane_restore/raw_q[298]`` at FF: 112.6 ps, 119.6 ps with 104.5 ps, flat
  119.8 ps. So every register is clocked up to 15.5 ps (SS) and 7.0 ps (FF) later flat than the
  views assume. That makes outputs' setup at SS 11.4 to 16.0 ps easier on the views
  (``gen_chan[5]/phy_tx_lane[187]``: views 408.7 ps, flat 392.9 ps), inputs' hold at FF 4.0 to
  8.2 ps easier (``gen_chan[5]/phy_rx_lane[298]``: views 18.0 ps, flat 12.0 ps) and inputs'
  setup at SS 5.9 to 11.6 ps harder. On the ring the launching partition's ``clk_ring`` slew
  counts against the capturing one's (``gen_chan[0]`` 79.3 ps into ``gen_chan[1]`` 40.9 ps at
  SS: ``gen_chan[1]/ring_in_dat[13]`` +12.4 ps). The fix is a view written with the clock pins'
  slew that the top delivers, a budget that the locked limits do not give yet; it is not an edit
  of the check tables in ``view_variation.py``, since every arc of the clock moves.
- Outputs' hold. The writer writes one clock-to-output arc per output and clock edge, from the
  latest arrival at the output (``write_timing_model`` of OpenSTA), and the top's hold reads
  that arc, derated early. ``gen_chan[0]/fab_rx_data[245]`` at FF: the arc reads 270.2 ps from
  the pin; flat the earliest path, from ``u_rx_check/out0_q[245]``, takes 148.2 ps from the
  first clock buffer. So ``fab_rx_data`` reads 45.6 to 122.0 ps easier, ``fab_rx_valid`` and
  ``fab_tx_ready`` 19.3 to 20.8 ps, the ring 16.5 ps at most; ``phy_tx_lane`` 1.5 to 3.9 ps,
  where the 7 ps of clock slew works the other way. One arc holds one delay, so no table edit
  gives the earliest path for hold and the latest for setup; that needs a view with the early
  arcs for the top's hold analysis.
- ``rst_n`` (+90.7 to +96.7 ps at SS). The top's ``set_max_delay -ignore_clock_latency``
  888.8 ps from ``rst_n`` ends on the view's ``rst_n`` arcs (``setup_rising``, -151.5 ps to
  ``clk_link`` and -65.9 ps to ``clk_ring`` in the corrected SS view), from which the writer has taken the
  partition's clock latency; flat the bound ignores it. ``gen_chan[0]``: views 873.1 ps, flat
  776.4 ps (45.3 ps inside to ``u_reset_link/u_first/SETN``, recovery -14.4 ps). An arc of the
  bound less the partition's own slack (``view_variation.tcl``'s table: 888.8 - 872.5 =
  16.3 ps at SS) would read as flat under the top's bound, and 16.3 ps harder than a recovery
  check would; it was not made here.

The check arcs are also written at 0 ps data slew at the pin (``fab_tx_valid[1]``'s input buffer
sees 15.8 ps flat); that term is inside the inputs' figures above, which the clock slew outweighs.
No view fix was made in this run: ``flow/d2d_top/view_variation.tcl`` and ``.py`` are as in
commit 26573a4.

The view writing above (subsection The writing) takes up these three causes, the data slew and
the variation's growth with the latency. Its only measurement: ``make check-view-vs-flat`` on run
T16 with R9's views, written as built and written that way in the scratch copy (integration guide,
Partition views against the flat layout). Failing pin checks fall from 10,322 to 6,051; the worst
reads +2.3 ps of setup at SS (``fab_tx_valid``, ``fab_tx_data``) and +1.6 ps of hold at FF
(``phy_tx_lane``, ``scan_out``) against +100.3 ps (``rst_n``) and +123.8 ps (``fab_rx_data``);
``rst_n`` reads 0.0 ps. What remains is the clock's edge inside the partition. The view takes the
top's pin slew, which the top computes on the view's lumped pin capacitance (13.06 fF on
``clk_link``), as an ideal ramp at the port; flat, the top's wire goes on into the partition's.
P0's first ``clk_link`` buffer sees 137.0 ps in the partition alone and 129.3 ps flat at SS, and
the view clocks the registers 1.3 to 1.8 ps later than flat: inputs' setup at SS and outputs' hold
at FF read up to 2.3 ps easier. No Liberty table carries that, so the check still fails at its
1 ps margin.

Open: the flat check (``make check-flat-timing``) and the guard bands count the budgets from all
registers, the top's sign-off from the top's own. At the sign-off's reference, flat on release
1.0: ``fab_tx_valid[1]`` setup +11.8 ps at SS (all registers: +0.9 ps), ``fab_tx_valid[5]``
hold -7.3 ps at FF (all registers: +6.6 ps). Not covered: ``shift``; setup at FF, hold at SS and
TT; revision B's views; the TT view.

Hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~

With the corrected FF view, hold at the top gets harder by the FF deltas above: 6.1 to 8.6 ps on
every ``clk_link`` input (``phy_rx_lane``, ``fab_tx_data``, ``fab_tx_valid``, ``fab_rx_ready``,
``scan_in[15:0]``), 4.3 to 5.5 ps on the ``clk_ring`` inputs; at SS 10.4 to 14.2 ps. On the views
``fab_tx_valid[5]`` goes from +6.4 ps to -1.9 ps of hold at FF; flat it reads -7.3 ps at the
sign-off's reference. So repair will add hold buffers on the fabric and PHY inputs, and the flat
setup window of ``fab_tx_valid`` cannot take one. The window must be widened first, at its cause
(Edisto-D2D specification, section Margins). Repair was not run on the corrected views.

With the early output arcs the top's repair reads the outputs' hold harder and the inputs' setup
easier: on T16 with R9, the median of ``fab_rx_data``'s hold at FF, views minus flat, goes from
103.7 ps on the views as built to 1.2 ps on views written that way. Repair has not run on such
views; the top's sign-off figures need a build that writes them (the next ``make signoff``).

Hand-off checks
---------------

``make handoff`` (``handoff/handoff.mk``, ``handoff/handoff.py``) checks each folder before the
folder takes its place. A failed check stops that folder: ``handoff.py`` exits 1, and ``make
handoff`` tries the other folders, lists the failed ones and exits 1. A folder that fails before
its first file is never begun; one that fails later stays ``NAME.partial`` with ``failure.txt``,
and ``NAME`` is not written. Everything goes under ``handoff_dir``: the folders, ``NAME.partial``
and the sessions' logs in ``logs/NAME``.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Fails when
   * - sign-off verdict (``handoff.py``)
     - ``verdict`` of ``report.json`` in the level's sign-off run (``handoff_signoff``/NAME)
     - it is not ``PASS``. Checked before any file is written
   * - supply pins (``handoff/liberty_supplies.py``)
     - each Liberty view against the LEF macro of the same cell: its pins with ``USE POWER`` or
       ``USE GROUND``, and the view's ``nom_voltage`` against the corner's cell libraries
     - a supply pin holds timing or an arc names it; the view's ``nom_voltage`` is another
       corner's; the LEF has more than one power pin; a ``pg_pin`` has another ``pg_type`` than
       the LEF's ``USE``
   * - read-back (``handoff/liberty_read.tcl``)
     - every Liberty view of the folder read by OpenSTA's ``read_liberty`` in openroad: the pins
       it reads, bit by bit with their directions, against the LEF's signal pins
     - OpenSTA reports an error, or reads a pin that is not a signal pin of the LEF, or misses one
   * - pins (``handoff/pin_check.py``)
     - the level's LEF, its Liberty views at SS, TT and FF, and its netlist: signal pin names,
       directions, bus widths and lowest and highest bit; each supply ``USE POWER`` or ``USE
       GROUND`` in the LEF, a ``pg_pin`` of ``pg_type`` ``primary_power`` or ``primary_ground``
       in every view, and absent from the netlist or an ``inout`` port of one bit (the form of
       OpenROAD's ``write_verilog -include_pwr_gnd``). A top folder's partition LEF against the
       partition's views as well, without a netlist
     - any difference; each is printed with the pin and what each file says

The supply post-processor runs on every Liberty view of a folder: the partition's views with the
partition's handed LEF, the top's views with the top's LEF that the folder holds. It reads the
supply names from the LEF, never from a list of its own. A plain supply pin becomes
``pg_pin (NAME) { pg_type : primary_power; voltage_name : "NAME"; }`` (``primary_ground`` for
``USE GROUND``) in its place; a supply that the view lacks gets the group before the cell's
first pin. The library group gets ``voltage_map (NAME, V)`` for each supply. The power voltage
is the ``nom_voltage`` of the corner's LVT and SLVT cell libraries of asap7's ``lib/NLDM``
(0.63 V at SS, 0.7 V at TT, 0.77 V at FF), which must equal their ``voltage_map`` for the voltage
name of their ``primary_power`` pins. The ground voltage is their ``voltage_map`` for the
``primary_ground`` pins' name (0 V). All ten libraries of a corner must agree. The manifest has
one ``supplies`` line per view (what was done, and from which LEF), the read-back line and one
``pin check`` line per cell.

On release 1.0's databases, the partition's views list ``VDD`` and ``VSS`` as input pins of
0 fF, as ``write_timing_model`` writes the M6 supply pins; the post-processor makes them
``pg_pin`` groups. The top's database has no supply pins, so its views list none, but its LEF
does: ``write_abstract_lef`` writes the shapes of the top's ``VDD`` and ``VSS`` nets as pins with
``USE POWER`` and ``USE GROUND``. The post-processor adds the two ``pg_pin`` groups to the top's
views.

Run on release 1.0's databases and sign-off runs (``build/signoff``, each ``verdict`` PASS) with
the hand-off files of commit c08d5fc: ``make handoff handoff_dir=build/h_handoff/out``. The
folders were written on the working trees of commits 02b5b34 (``d2d_chan``), 3bcee97
(``d2d_chan_b``, ``d2d_top``) and 4bdba07 (``d2d_top_b``), as their manifests say. Four folders in
339 s, ``make handoff: every folder written``. Each partition view: ``VDD`` and ``VSS`` input pins made ``pg_pin`` groups;
each top view: both groups added. OpenSTA read the 3 views of a partition folder and the 6 of a
top folder with no error and no warning. Pin check: 19 signal ports (1,197 bits) of ``d2d_chan``
and 19 (6,821 bits) of ``d2d_top``, and the supplies ``VDD`` and ``VSS``, alike in LEF, views and
netlist, at both revisions. Against the hand-off of the same databases in ``build/handoff``
(written on commit 77942cb), the Liberty views differ only in the supply groups and the
``voltage_map`` lines: the top's timing models, written with the partition's rewritten views, are
unchanged. The SDC of ``d2d_chan_b`` differ in the ``-min`` input delay of ``fab_tx_valid`` and
``fab_rx_ready`` (-40 ps against 0 ps): ``constraints/d2d_chan.sdc`` held a change not yet
committed when that folder was written. Every other file is byte for byte the same; so were the
SDC in the run before, on 02b5b34's working tree, with this code but for the manifest's wording. The post-processor and the pin check also pass on the
partition's view at SS corrected for on-chip variation (``flow/d2d_top/view_variation.tcl``).

Each check was seen to fail on a bad input under ``build/h_handoff``:

.. list-table::
   :header-rows: 1

   * - Bad input and command
     - Failing lines
   * - a copy of ``build/signoff/d2d_chan/report.json`` with ``verdict`` set to ``FAIL``
       (``signoff_bad/d2d_chan``, the SPEF beside it as links):
       ``make handoff-d2d_chan handoff_signoff=build/h_handoff/signoff_bad handoff_dir=build/h_handoff/bad_verdict``
     - ``handoff: d2d_chan: sign-off run build/h_handoff/signoff_bad/d2d_chan: report.json has
       verdict 'FAIL', not 'PASS'; ... no folder written``; make exits 2, no folder
   * - the partition's view as ``write_timing_model`` wrote it, a supply as a signal input:
       ``python3 handoff/pin_check.py --cell d2d_chan --lef build/h_handoff/out/d2d_chan/d2d_chan.lef
       --liberty build/d2d_chan/views/d2d_chan_SS.lib --verilog build/h_handoff/out/d2d_chan/d2d_chan.v``
     - ``pin check d2d_chan: VDD: USE POWER in d2d_chan.lef, a signal pin (input) in
       d2d_chan_SS.lib``, the same for ``VSS`` (``USE GROUND``), ``PIN CHECK FAIL: 2
       differences``; exit 1
   * - the top's view as written (``logs/d2d_top/d2d_top_SS.lib``), with the top's LEF and netlist
     - ``VDD: USE POWER in d2d_top.lef, no pg_pin in d2d_top_SS.lib``, the same for ``VSS``
   * - the partition's netlist without ``test_mode`` in its header and declarations
       (``bad/d2d_chan_no_test_mode.v``), through ``handoff/handoff.py`` with the arguments of
       ``make handoff-d2d_chan``, ``--verilog`` that netlist, ``--out build/h_handoff/bad_netlist/d2d_chan``
     - ``pin check of d2d_chan: 1 difference between LEF, Liberty and netlist``, ``test_mode: input
       in d2d_chan.lef, input in d2d_chan_SS.lib, input in d2d_chan_TT.lib, input in
       d2d_chan_FF.lib, absent in d2d_chan.v``; exit 1, ``d2d_chan.partial`` left with
       ``failure.txt``
   * - the partition's netlist with ``input VDD`` (``bad/pwr_input.v``), ``pin_check.py`` as above
     - ``VDD: USE POWER in d2d_chan.lef, input port in pwr_input.v (a power port is inout or
       absent)``; the same netlist with ``inout VDD`` passes, and so does the netlist that
       ``write_verilog -include_pwr_gnd`` writes of ``build/d2d_chan/6_3_final.odb``
   * - read-back of a folder holding the partition's LEF and its view as written
       (``bad/readback``), ``read_back`` of ``handoff/handoff.py`` called from Python
     - ``d2d_chan_SS.lib: VDD input as OpenSTA reads it, USE POWER in the LEF``, the same for
       ``VSS``
   * - the partition's SS view post-processed with the FF cell libraries:
       ``python3 handoff/liberty_supplies.py --cell d2d_chan --lef build/h_handoff/out/d2d_chan/d2d_chan.lef
       --source build/d2d_chan/views/d2d_chan_SS.lib --target build/h_handoff/bad/ss_at_ff.lib
       --cell-libs $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_FF_nldm_2*``
     - ``nom_voltage 0.63 V, the corner's cell libraries 0.77 V: the view was written at another
       corner``; exit 1, nothing written

Open on the hand-off checks:

- The pg_pins are read from the text. OpenSTA's ``report_lib_cell`` lists them (``VSS ground``,
  ``VDD power``) but stops on signal 11 on the partition's cell, with the view as written too,
  in openroad 26Q2 and OpenSTA 3.1.0; the read-back relies on the signal pins instead.
- Signal pins carry no ``related_power_pin`` or ``related_ground_pin``.
- One power pin per level: a second supply needs its own voltage, which the cell libraries do not
  give.
- The top's supply pins of release 1.1 (M9 straps as block pins) are not built yet. When
  ``write_timing_model`` lists them as inputs, the post-processor turns them into ``pg_pin``
  groups, as it does on the partition; this was not run on such a database.
- A folder that fails leaves an earlier whole ``NAME`` of an earlier run in place; its manifest
  names the ``report.json`` it was made from by SHA-256.
- The pin check runs after the SDC sessions, so a netlist difference is found after about 60 s on
  the partition.
- ``make handoff`` reads the constraints and the scripts from the working tree; the manifest
  counts the tracked files that differ from HEAD, but does not name them.
