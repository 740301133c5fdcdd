Revision B ECO
==============

Revision B adds the ack-skip to the replay read pointer (specification, Go-back-N: transmitter).
Its RTL change is ``eco/rev_b.patch``, which the Makefile applies to a copy of the RTL in
``build/rev_b/rtl``. The frozen design's RTL and scripts are not changed. Revision B's partition
is revision A's routed database with a scripted patch, ``eco/rev_b.tcl``. ``make eco-chan-b``
builds the patched RTL, synthesizes it, maps the patch logic, runs the script on revision A's
``build/d2d_chan/6_3_final.odb`` (the partition after its fix stage) and streams the GDS with the
back end's GDS step. Its sign-off configuration is ``signoff/d2d_chan_b.toml``, with the
partition's locked limits, a ``[frozen]`` table and goals on the cells that the ECO adds and
moves.

The patch
---------

The patch logic is written as a module of its own, ``eco/rev_b_patch.v``, whose inputs are nets
of revision A's netlist and whose outputs replace some of them. Yosys maps it to LVT cells at the
slow corner (``eco/rev_b_patch.tcl``). The gates that take revision A's late nets are instantiated
by name, so that the mapping cannot move those nets deeper. Registers are found by their RTL
names, whatever kind of flop synthesis appended after the dollar sign. Revision A's synthesis nets
hold for the synthesis of the current RTL. ``eco/rev_b_find_nets.py`` found them by simulating
revision A's synthesized ``d2d_retry``, ``d2d_link_ctrl`` and ``d2d_ring_seg`` on random and biased
values against the RTL, and proved each by Yosys SAT; ``make eco-find-nets`` checks the table of
``eco/rev_b.tcl`` against its output. On the synthesis of the RTL of 29a8d4b, revision A computes
the complements of ``ack_valid`` and of bits 3 and 6 of ``next_q - 1``, ``ack_to_next``, the
complements of ``rewind``, of the nak's ``restart`` and of the clear, and the inputs of
``accept_hold``'s OR3: its ``replay_d`` and the two terms of ``outstanding >= 62``. It has no net for
bits 1, 2, 4 and 5 of ``next_q - 1`` or ``rx_ack == next_q``. The patch forms those from the
``next_seq`` and ``rx_ack`` nets.

The skip decision does not read revision A's ``next_read``. ``next_read`` is ``read_q`` plus
``read_valid_q``, and an acknowledgement past it lies in the cyclic interval (``next_read``,
``next_q``]. When ``read_valid_q`` is 1 that interval is (``read_q``, ``next_q``] less
``read_q + 1``, and every value but ``read_q + 1`` when ``read_q`` equals ``next_q``. The patch
therefore compares ``rx_ack`` and ``next_q`` with the ``replay_seq`` registers directly, and
``replay_valid`` only gates the two corrections. Revision A's carry chain of ``next_read`` lies on
none of the patch's paths.

.. list-table::
   :header-rows: 1

   * - Net or register of revision A
     - Revision B's value
   * - ``rd_addr[5:0]`` (macros' ``raddr_in``)
     - ``jump ? rx_ack : rd_addr``, where ``jump`` is ``skip & ~restart``
   * - D of ``read_q[6:0]`` (``replay_seq``)
     - ``jump ? clear_n & rx_ack : D``
   * - ``rd_en`` to the macros, D of ``read_valid_q`` (``replay_valid``)
     - ANDed with ``~skip_all``
   * - D of ``replay_q`` (``replay_active``)
     - the jump's own value under ``jump``, the restart's under ``skip_all``, else revision A's
   * - ``accept_hold`` (revision A's OR3 ``u_retry/_945_`` is removed)
     - ``replay_d | outstanding >= 62`` of revision B, from the OR3's inputs
   * - D of ``u_ring_seg/resp_data_q[0]``
     - ORed with the read of RING_CTRL bit 0
   * - new ``u_ring_seg/ack_skip_en_q``, ``u_ack_skip_sync/meta_q``, ``u_ack_skip_sync/q``
     - RING_CTRL bit 0 and its two-stage synchronizer into ``clk_link``

Revision A's ``rd_addr`` and the D inputs of ``read_q`` differ from revision B's only on a jump,
so each passes one AO22 of the patch. ``ack_valid`` and ``restart`` arrive late from
``d2d_retry``. ``ack_valid`` passes one gate into ``skip``, ``jump`` and its complement (a NOR2,
a NOR3 and an OR3, since revision A has ``ack_valid`` only in negative polarity), and ``restart``
two, because the patch copies revision A's ``restart`` gate, complemented, rather than loading it. ``d2d_retry``'s own replay and
``accept_hold`` logic keeps reading revision A's ``rd_addr`` and ``rd_en``, and the patch
overrides its outputs where revision B differs. Revision A's ``accept_hold`` is one OR3
(``u_retry/_945_``) of its ``replay_d``, which arrives late, and the two terms of
``outstanding >= 62``. The patch's AO322 takes its place, with ``replay_d`` on the patch's three
replay inputs and the two window terms on two inputs of their own, so that ``replay_d`` passes one gate, and the OR3 is
removed; every input of the OR3 still has a load, so no other cell goes with it. Revision A's tie
cell on ``ack_skip_en`` and its buffer (``u_ring_seg/_5647_`` and ``_5647__5656``) are removed too
(R14's ECO report).

The script places each new cell at the mean of the cells it connects to, starting from the mean
of all the patch's neighbours, and legalizes with every other cell locked and two free sites on
each side of every new cell. It does not use the floorplan's ``eco_region``. In run R6 the placer
put ``d2d_retry``'s loop at x = 45 to 56 um, 20 to 30 um west of that region, where about half of
the sites are free, and cells held inside the region added their wires to the loop. The script
sizes the new cells, and buffers nets that only new cells read, with ``repair_timing`` at a setup
margin of 20 ps on placement parasitics while every start cell is ``dont_touch``. Each new register
takes the clock leaf net of the nearest register of its clock with no clock gate ahead of it.
``ack_skip_en_q`` joins the ``clk_ring`` chain and the synchronizer pair joins a ``clk_link``
chain, each ahead of the nearest scan register whose scan input does not come from a
synchronizer, so that a first stage still feeds only its second. On a routed database the script
removes the fillers under the new cells, destroys the wires of every net whose pins changed, and
routes those nets again in an incremental global route, which leaves the other nets' guides as
revision A's global route made them. It then takes off every signal wire, keeping all guides, and
runs the detailed router on the whole layout: an incremental detailed route stopped with DRT-1231
on untouched scan pins on this design (runs R6 and R7), and a new global route of the whole
partition moved untouched nets (Routed on R7, first run). When the detailed route stops with
DRT-1231 (a pin without an access point), the script destroys the wires of the nets of the pins
that it names and routes again, four attempts at most, and stops with an error otherwise. The
result is ``6_routed``.

Two short stages follow on the routed database. ``eco/rev_b_extract.tcl`` writes its SPEF in a
session of its own, since extraction drops the router's patches from the database in memory.
``eco/rev_b_vt.tcl`` reads the database and that SPEF at SS and FF and mends the last setup misses
without routing: while the worst setup slack at SS in ``func`` is under 15 ps, each combinational
cell of each path group's worst path under that margin becomes its SLVT twin, which has the same
width, pins and metal obstructions in the kit's LEFs (the script compares them and refuses a
cell where they differ), so that every wire stays as it is. A swap that takes the worst hold slack
at FF under the smaller of 5 ps and its start is undone. The result is ``6_final``, whose DEF the
GDS step reads; the script stops with an error if setup still misses.

The start database is ``ECO_START`` (``eco_start`` in ``eco/eco.mk``, by default the fix stage's
``build/d2d_chan/6_3_final.odb``), so the script runs again on a revision A that a later repair has
buffered. Each synthesis net is checked by the name of its driving cell, which a repair keeps when
it buffers the net or resizes the cell. A new synthesis renames both, and the script then stops
with the message that the patch's inputs must be found again. On the earlier revision A
(``build/h_route/6_final.odb``) the script of commit 8ca929e stopped so on ``u_retry/_287_``
(exit 1).

A routed start is timed on the SPEF of the same root name beside it (``6_3_final.spef``), and the
script stops if there is none. Started on links named ``6_3_final.odb`` and ``6_3_final.spef`` to
R6's database and SPEF, the run below gave the same figures. With the SPEF link absent it stopped
with ``no ... 6_3_final.spef beside the routed start database`` (exit 1).

Results
-------

The run takes revision A of commit be14bec as run R6 routed it with ``make route-chan`` (its
``6_final.odb`` and ``6_final.spef``, before the fix stage, kept in ``build/r6_keep``; synthesis
``build/d2d_chan/1_synth.v``), and revision B's synthesis of the same RTL with ``eco/rev_b.patch``
(``build/h_eco2/d2d_chan_b/1_synth.v``, made by the Makefile's ``1_synth.odb`` rule with
``chan_rtl_dir=build/rev_b/rtl``). The patch was mapped by ``eco/rev_b_patch.tcl`` into
``build/h_eco3/final/rev_b_patch.v``. The run stops after the incremental global route:
``CHAN_BUILD=build/h_eco3/final/eco_route_gr ECO_START=build/r6_keep/6_final.odb
ECO_PATCH=build/h_eco3/final/rev_b_patch.v ECO_NAME=6_final ECO_THREADS=3 ECO_DETAIL_ROUTE=0
openroad -no_init -no_splash -exit eco/rev_b.tcl``. It took 3 minutes at 2.4 GB. Slack is setup
slack at SS, func, from the script's own session (one corner). The figure before the ECO is on
revision A's SPEF, and after it on the global route's estimate, so the two are not alike. The
earlier patch, which compared ``rx_ack`` with revision A's ``next_read`` and placed its cells in
``eco_region``, is the column of commit 8ca929e, run the same way on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Commit 8ca929e
     - This patch
   * - cells added
     - 150
     - 130
     - 134
   * - of which patch cells, flops, repair buffers
     -
     - 114, 3, 13
     - 129, 3, 2
   * - start cells moved
     - 400
     - 0
     - 0
   * - start cells removed
     -
     - 2, and 548 fillers under the new cells
     - 3, and 590 fillers under the new cells
   * - fillers added beside the new cells
     -
     - 39
     - 107
   * - nets rerouted
     -
     - 209
     - 206
   * - replay loop into ``raddr_in`` (138.6 ps before)
     - 0 ps for revision B
     - -83.0 ps
     - 59.5 ps
   * - worst setup slack of the partition (5.4 ps before)
     - 0 ps
     - -120.7 ps
     - 43.1 ps

The three removed cells are revision A's OR4 of ``accept_hold`` (``u_retry/_808_``), the tie of
``ack_skip_en`` and its buffer (``u_ring_seg/_5527_`` and ``u_ring_seg/_5527__5776``). The replay
loop's worst path now runs from ``u_rx_check/rx_ack[4]`` through revision A's nak check and
``restart`` (net ``u_retry/_230_``, at 646 ps) into the patch's copy of the ``restart`` gate, its
``keep`` gate and one AO22 into ``u_replay_buf/u_ram2/raddr_in[1]``. The partition's worst path has
the same start and runs from the ``restart`` copy through ``jump`` and three patch cells into the
AO221 of ``accept_hold`` and ``u_tx_build/ready_q``. The repair found 8 endpoints under its 20 ps
margin on placement parasitics, inserted 2 buffers and resized 3 new cells.
Cells added, by type: 13 NOR2x1, 12 XNOR2x2, 11 AO22x1, 10 INVx1, 9 AO21x1, 8 NAND2x1, 6 each of
AND2x2, AO22x2 and OR2x2, 5 OA21x2, 4 each of AND4x1, OA211x2 and XOR2x2, 3 each of AND3x1,
AOI21x1, OAI21x1, OAI22x1, OR3x1, OR4x1 and SDFHx1, 2 each of AND5x1, AOI22x1, BUFx2 and OA222x2,
and one each of AND5x2, AO221x1, AO32x1, NAND3x1, NOR3x2, OA22x2 and OR3x2.

Proof
-----

``signoff run signoff/d2d_chan_b.toml --only equiv,frozen,rtl
-D build=build/h_eco3/final/eco_route_gr -D start=build/r6_keep/6_final.odb
--out build/h_eco3/so_gr -j 3`` passed ``equiv`` (6 of 6 items), ``frozen`` (7 of 7) and ``rtl``
(7 of 7). Its figures are cells_added 134, cells_moved 0, cells_removed 3, cells_resized 0 and
nets_rerouted 81; the script's report counts 206 nets whose pins changed. 22 of ``rtl``'s 31000
compare points (``u_rx_check.rx_good``, ``u_tx_build.flit[272]``, ``u_tx_build.flit[273]`` and 19
more) rest on 20000 random cycles rather than a proof.

``equiv`` compares against revision B's netlist. That netlist is ``eco/rev_b_netlist.tcl``'s
merge: ``d2d_retry``, ``d2d_ring_seg`` and the new ``d2d_sync`` from revision B's synthesis, every
other module from revision A's. Two runs of synthesis map the CRC-16 trees differently, and the
check cannot decide the CRC registers across two such mappings. ``frozen`` allows the three
removed cells and the three new registers by its ``except`` list. Run with the same command on a
copy of the configuration without the entry for ``u_retry/_808_``, ``frozen`` failed on that
removed cell (placement, 1 change). ``rtl`` compares against the
patched RTL in ``build/rev_b/rtl``. The check was seen to fail, on an earlier revision A, on two
faults of earlier patches: ``read_q[1]``, whose D input revision A computes apart from
``rd_addr[1]``, and ``resp_data_q[0]``, whose read term revision B's synthesis also gates with
``serve_q[2]`` for codes that are not one-hot.

Routed on R7
------------

The first routed run of ``make eco-chan-b`` on run R7's revision A (``build/d2d_chan/6_3_final.odb``
of commit a04b0ed's flow) took off every signal wire and routed the layout again from a new global
route of the whole partition (commit d3d50dd). It added 134 cells, moved none and removed three
(``u_retry/_808_``, ``u_ring_seg/_5527_``, ``u_ring_seg/_5527__5761``), and the router ended with
no violation. ``signoff run signoff/d2d_chan_b.toml --record`` on it ended SIGNOFF OPEN with 27
checks passed: setup missed by 54.4 ps at SS on ``u_rx_check/payload_q[252]`` to
``u_tx_build/ready_q``, and 12 pins of ``u_bond_mon/net3199`` (a BUFx10 driving 94 pins) were up to
328.8 ps against 320 ps at FF (``runs/eco_r7/signoff_summary.txt``). The new global route had moved
nets that the patch does not touch.

The second run (commit 6bf0120's ``eco/rev_b.tcl``) keeps revision A's guides for those nets: the
incremental global route gives only the changed nets new guides, and the detailed router routes
the whole layout on all guides. The router ended with no violation, with the same 134 cells added,
none moved and the same three removed (``runs/eco_r7_final/eco_report.txt``). Sign-off on that
layout before any swap (``runs/eco_r7_guides/signoff_summary.txt``) passed ``electrical``:
``u_bond_mon/net3199`` is back within the limit. Setup missed by 60.9 ps on the same endpoint, a
path of 21 cells from revision A's NAK check through the patch's ``accept_hold``. The extraction
stage and ``eco/rev_b_vt.tcl`` then read that layout: before any swap the script measured -60.9 ps,
as sign-off did, and 31 cells became their SLVT twins in two rounds, 22 of revision A's and 9 of
the patch's. Setup went to +26.5 ps and hold stayed at +3.8 ps at FF
(``runs/eco_r7_final/vt_swaps.txt``).

``signoff run signoff/d2d_chan_b.toml --record -j 4`` on the result (``make eco-chan-b`` of commit
6bf0120) ended SIGNOFF PASS with 29 checks passed (``runs/eco_r7_final/signoff_summary.txt``):
equiv, frozen (134 cells added, 3 removed, 22 resized, none moved), LVS, DRC, routing, IR (0.647%),
electrical, crossings, bench, gatesim, coverage, mutants and the RTL comparison; setup +26.5 ps and
hold +3.8 ps in both modes at every corner. Its figures are in ``runs/signoff.csv``.

Untouched nets
--------------

``eco/rev_b.tcl`` takes every signal wire off revision A's layout and routes it again on revision
A's guides, the incremental global route's guides for the changed nets. An incremental detailed route
on revision A's wires did not converge in the partition's fix stage (runs R6 and R7: DRT-1231 on
untouched scan pins, then 25 to 112 violations left). So revision B's boundary paths move although the
patch does not touch them. Run T16's boundary trace (``make boundary-trace``, runs/t16_top_route.rst,
Boundary trace) read, in the partition alone at SS, 37.8 ps against 30.5 ps of setup from
``fab_tx_valid`` into ``u_skid_gate0`` and 48.2 ps against 40.2 ps from ``fab_rx_ready`` into
``u_rx_check/out_read_q`` (revision A against revision B): 7.3 and 8.0 ps, from the input buffer's
and the logic's delay on the new wires.

This release takes the first of the two ways: revision A's flat window holds that variation. The
top's ECO (``flow/d2d_top/eco.tcl``) reads the flat window of both revisions and counts each pin at
the worse of the two, so the band of 10 ps (Edisto-D2D specification, section Margins) is kept at
revision B as well; the flat check of ``make checks-b`` judges it. The second way, revision A's wires
kept on the nets the patch leaves alone, needs the held-net routing that a metal-only ECO needs in
any case (held nets made special, with their shapes as special wires, in a scratch session from the
DEF; the changed nets routed and spliced back). That is the next job's method for the spare cells
(doc/spares.rst), and it was not built for this release.

Clock nets
----------

Run T17 (commit 42e31a9) put revision B's clock 6.0 ps later than revision A's at the block: flat
``clk_link`` insertion 591.5 ps against 585.5 ps at SS, 3.5 ps from the locked 595 ps. The latest
register at revision B was one of the patch's own, ``gen_chan[4].u_chan/u_ring_seg/u_ack_skip_sync/q``
(``make checks-b``, flat timing at SS). Traced in the partition alone, at SS on sign-off's
extraction of each revision (``scripts/clock_sinks.tcl``'s method, ``clk_link`` registers):

- The ECO joined the synchronizer's two registers to their scan neighbour's leaf,
  ``clknet_leaf_247_clk_link_regs``, which already held the partition's latest registers
  (``u_rx_check/payload_q[236]`` and ``out_read_q`` among its 33 sinks). Its new load took that leaf
  from 234.4 to 238.9 ps, the partition's latest ``clk_link`` register at revision B.
- The ECO took every wire off, the clock nets' too, and routed them again: the 9,698 registers that
  the patch leaves alone moved by -3.8 to +6.4 ps (mean +0.4 ps).

The ECO (``eco/rev_b.tcl``) now does two things to clock nets, and nothing else:

- Each new register goes on a leaf of its clock in reach, not on its scan neighbour's by default: a
  leaf of the same clock, not behind a clock gate, whose buffer lies within the cluster diameter
  (30 um) of the register. One with room (fewer registers than the tree's clusters, 30) comes first,
  then a full one, each time the one whose latest register is earliest. A leaf out of reach is taken
  only when none is in reach. Its scan neighbour stays the same.
- Revision A's clock wires stay. Only the leaves that gained a register lose theirs and are routed
  again with the changed signal nets.

Run R12 (runs/r12_chan_route.rst, Revision B on R12) ran the first form of the rule, which took the
nearest leaf with room when none in reach had room. It kept revision A's wires on 411 clock nets,
and the partition's latest ``clk_link`` register came 1.0 ps after revision A's (T17: 4.5 ps). But
the synchronizer's two registers went to ``clknet_leaf_289_clk_link_regs``, 57.6 um from its buffer,
and sign-off read 61.2 ps of clock slew at TT on ``meta_q`` against 60 ps: ``d2d_chan_b`` failed
``clocks``. The rule above is the revised one. Run R12's second revision B ECO (commit 02bbb52,
runs/r12_chan_route.rst, Revision B on R12, with the revised leaf rule) ran it. The synchronizer's
registers went to ``clknet_leaf_277_clk_link_regs``, in reach and full. That leaf ended at 222.5 ps
with them (revision A 218.9 ps), 12.5 ps before the partition's latest register. The latest came
1.1 ps after revision A's, and the registers that the patch left alone moved by -1.4 to +3.9 ps.
Sign-off read 48.1 ps of clock slew at TT at most, and ``d2d_chan_b`` passed.

The metal-only ECO that follows this release cannot move the clock either: its spare flops are
clocked from a leaf within 10 um (Edisto-D2D specification, section Spare cells), and it keeps every
clock wire but those leaves'.

The ECO's timing against sign-off
---------------------------------

In run T17 revision B's SLVT stage (``eco/rev_b_vt.tcl``) read +18.1 ps of setup at SS after its
swaps, and sign-off read +7.3 ps on the same layout. Both worst paths are the same:
``u_rx_check/out_read_q`` to ``fab_rx_data[19]``. The data arrives at 574.7 ps in the ECO's session
and at 575.4 ps in sign-off. The required time differs by 10.0 ps: the output budget counts from
the registers' mean arrival (the partition's SDC, ``at_mean_arrival``), and that reference differs.
The ECO's session has SS and FF loaded at once and times on its own extraction. It puts the
reference on ``u_bond_mon/_45568_/CLK`` at 231.0 ps. Sign-off, one corner a session on its own
extraction, puts it on ``u_tx_build/wr_data[14]/CLK`` at 221.0 ps. The ECO's SPEF also leaves
out the nets of ``u_ring_seg/u_ack_skip_sync``: 76 of its names do not read back into the
database (``STA-1650`` and ``STA-1648`` in ``6_final_vt.log``). Those nets are timed without
parasitics there. Nothing changes for this release: the stage's 15 ps margin covered the
difference. A metal-only ECO must judge its patch in sessions with one corner loaded, as sign-off
does, on parasitics that name every net.

Run R12's revision B read the same way: the SLVT stage +23.0 ps of setup and -5.8 ps of hold at FF
(``u_rx_check/out_write_q/SI``, driven by the new ``q`` whose net had no parasitics there), sign-off
+14.7 ps and +3.2 ps (runs/r12_chan_route.rst, Revision B on R12). The second ECO on R12 read +18.9
ps of setup and -9.4 ps of hold at FF in that stage, and sign-off read +14.0 ps and +3.7 ps.

The patch on the synthesis of the current RTL
---------------------------------------------

Commit 4b2b206 takes the patch's inputs from the synthesis of the current RTL
(``build/d2d_chan/1_synth.v``). ``make eco-find-nets`` found and proved the 18 rows of
``eco/rev_b.tcl``'s table and the AO211 ``u_retry/_902_`` of ``accept_hold`` (15 SAT proofs). On
the earlier synthesis, with the RTL it was made from, the script gives the earlier table's 14 rows
that the port list still has and its OR4 ``u_retry/_808_``; it fails on ``next_less_one_6``,
``ack_valid`` and ``window_high``, which that synthesis computes only in the other polarity or not
at all. ``make eco-patch-equiv`` proves with Yosys SAT that revision A's ``d2d_retry`` and
``d2d_ring_seg``, cut at their registers, with the mapped patch give revision B's ``rd_addr``,
``rd_en``, ``accept_hold`` and the next states of ``read_q``, ``read_valid_q``, ``replay_q``,
``resp_data_q[0]``, ``ack_skip_en_q`` and both synchronizer stages: 21 outputs, proven for the
one-hot codes of ``serve_q`` that the synthesis recodes it to. With the patch's ``u_keep`` changed
from NAND3 to AND3 the same check fails on 13 outputs (``rd_addr[5:0]`` and the next state of
``read_q``), and the target requires that failure.

The first mapped patch on this synthesis had 124 cells and 3 registers. A dry run on a routed
revision A of the same synthesis, not the final layout, stopped after the incremental global route
(``ECO_DETAIL_ROUTE=0``, ``ECO_THREADS=4``; 2 min 27 s at 2.3 GB): it added 129 cells (2 of them
repair buffers), moved none, removed 3 (``u_retry/_902_``, ``u_ring_seg/_5735_`` and
``u_ring_seg/_5735__5754``) and rerouted 200 nets. On the global route's estimate the partition's
worst setup slack was -45.1 ps (22.7 ps before), from ``u_rx_check/rx_ack[4]`` through
``ack_valid`` (``u_retry/_754_``), the patch's ``u_skip``, six mapped cells of ``accept_set`` and
the AO322 of ``accept_hold`` into ``u_tx_build/ready_q``.

So ``accept_keep`` and ``accept_set`` are written out with ``ack_valid`` and the restart terms
factored, and their last gates are instantiated by name: ``ack_valid`` meets the rest in one NAND2
(``u_accept_keep``) and one AO21 (``u_accept_set``) before the AO322, and the restart terms in an
OA21 and an AO22 one gate earlier. ``make eco-patch-equiv`` proves the reworked patch (21 outputs,
``EQUIV PASS``). The same dry run with it (``make eco_build=build/eco_dry/gr2
eco_start=build/eco_dry/start/6_final.odb eco_detail_route=0 build/eco_dry/gr2/6_final.odb``) added
133 cells, moved none and removed the same 3; the worst setup slack at SS on the global route's
estimate is 20.3 ps, on the replay loop into ``raddr_in`` (113.3 ps before the ECO, on the start's
SPEF). The detailed route was not run on that start.

On R13's layout the ECO added 133 cells, moved none and removed the same 3. After its route the
flow's extraction read -131.5 ps of setup at SS on a path that the dry run had not shown: link
control's ``seq_clear`` (``inc_dropped``) arrives at 861 ps behind three buffers, and it passes six
gates of the patch into ``accept_hold``. The SLVT stage swapped 60 cells and read +7.7 ps, and
sign-off passed with +7.7 ps (run record R13, Revision B on R13).

Open
----

- The SLVT swaps of revision B's stage stand only in revision B's layout (31 on R7, 24 on R11 in
  run T17); revision A keeps its own cells.
- ``ack_skip_en_q`` adds one flop to the ``clk_ring`` chain, which changes that chain's inversion.
- ``seq_clear`` reaches ``accept_hold`` through six gates of the patch. Factored out like
  ``ack_valid``, it would pass two. Revision B's +7.7 ps of setup on R13 rests on 60 SLVT swaps
  until that is done.
- The top signs off on revision B's views as ``d2d_top_b`` since run T17 (``signoff/d2d_top_b.toml``,
  ``make checks-b``). The ECO leaves the partition's pins as they were (``frozen``).
