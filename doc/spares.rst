Spare cells
===========

Both levels carry spare cells for metal-only ECOs (Edisto-D2D specification, section Spare cells):
about 1% of each level's routed cells, in clusters of twelve LVT cells with their tie cells. They
are placed FIXED right after the power grid, so that global placement flows around them, and before
repair, which leaves them as they are. A spare's inputs are tied and its outputs drive nothing until
an ECO connects it.

- ``flow/spares_common.tcl``: the cluster's cells, their ties, the legal placement of a cluster on
  free sites of two adjacent rows, and the top's keep-outs. Both stages and the check source it.
- ``flow/d2d_chan/spares.tcl``: partition stage ``3_2_spares`` (reads ``3_pdn``, writes
  ``3_2_spares``; ``4_1_global`` now reads it). Report ``reports/3_2_spares.txt``.
- ``flow/d2d_top/spares.tcl``: top stage from ``pdn.odb`` to ``spares.odb``, which
  ``place.tcl`` reads. Report ``reports/spares.txt``.
- ``scripts/spare_cells.tcl``: the check (below).
- ``scripts/spare_map.py``: the cluster maps. ``doc/images/d2d_chan_spares.png`` and
  ``doc/images/d2d_top_spares.png`` are generated files: ``scripts/spare_cells.tcl`` writes the
  geometry (``SPARE_MAP``) and ``scripts/spare_map.py`` draws it.

Clusters
--------

.. list-table::
   :header-rows: 1

   * - Kind
     - Flop cluster
     - Combinational cluster
     - Input tie
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 3
     - ``TIELOx1``
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 3
     - ``TIEHIx1``
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 2
     - ``TIEHIx1``
   * - ``INVx2_ASAP7_75t_L``
     - 1
     - 1
     - ``TIEHIx1``
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 1
     - ``TIEHIx1``
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 1
     - ``TIELOx1``
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 1
     - ``TIEHIx1``
   * - ``DFFHQNx1_ASAP7_75t_L`` (D and CLK)
     - 2
     - 0
     - ``TIELOx1``
   * - spares, and tie cells
     - 12, and 1 ``TIELOx1`` + 1 ``TIEHIx1``
     - 12, and 1 + 1
     -

The platform bars the ``*xp*`` and ``*x1p*`` sizes. ``DFFHQNx1`` is a plain flop: the scan
chains take ``SDFH*`` flops only. Each tie drives 10 to 14 spare inputs. A cluster fills two
adjacent rows, about 2.9 x 0.54 um with flops and 2.1 x 0.54 um without.

Instances are named ``spare_<cluster>_<kind>_<n>``, ties ``spare_<cluster>_tielo`` and
``spare_<cluster>_tiehi``, tie nets ``spare_<cluster>_tielo_net`` and ``spare_<cluster>_tiehi_net``.

- Placement status: odb's ``FIRM``, written as ``FIXED`` in DEF. A cluster sits on the row's site
  grid in the row's orientation, on sites that no tap, endcap, macro or blockage takes.
- dont_touch: the combinational spares, the tie cells and the tie nets, so that repair neither
  removes nor sizes them. ``repair_tie_fanout`` in ``repair.tcl`` left the spare ties in place.
  The spare flops are left free (closing notes: a dont_touch spare flop stops the tree builder,
  ODB-0370). With the clock pin on a tie-low net a spare flop is no clock sink: the partition's
  ``5_1_cts`` log gives ``clk_link_regs`` 8,670 sinks, as release 1.0's does.
- Supplies: the stages connect ``VDD`` and ``VSS`` of each spare as they make it, because
  ``global_connect`` skips dont_touch cells (ODB-0383).
- Scan: the partition swaps its flops in ``2_1_scan``, before the spares exist, and
  ``scan_stitch.tcl`` stitches ``SDFH*`` only. The top's ``place.tcl`` swaps plain flops for
  their scan twins after reading ``spares.odb`` and skips ``spare_*``; ``scan.tcl`` stitches
  ``SDFH*`` only.

Partition
---------

48 clusters: 576 spares and 96 tie cells, 1.04% of the 55,349 cells of ``4_place`` (Edisto-D2D
specification, section Spare cells: about 1%, about 580 of run R8's 58,295 routed cells). The stage
places them at these targets, each on the nearest free sites:

.. list-table::
   :header-rows: 1

   * - Area
     - Clusters
     - Targets
   * - lane band
     - ``lane00`` to ``lane27``
     - 7 columns x 4 rows, pitch 20.95 x 19.18 um
   * - macro channels
     - ``chan00`` to ``chan32`` (10)
     - three across each channel west of a macro's pin edge, at mid-height of the macro row
   * - beside ``d2d_retry``
     - ``retryn``, ``retrys``
     - the two channel targets that fell inside the ECO region (``eco_region``, 76.02 to 93.22 x
       30.45 to 36.18 um) move 0.54 um north and south of it, at its centre
   * - flit band
     - ``flit0`` to ``flit7``
     - 8 columns at mid-height of the band, pitch 18.33 um

In a trial of the plan measured to cluster centres (points every 0.5 um), two clusters a channel,
at a quarter and three quarters of its height, left a point 15.2 um from the nearest cluster at
the core's west edge; three at mid-height leave 14.4 um. The stage and the check measure to a
cluster's box. The stage measures its plan's reach on the rows (points every 1.08 um on every
second row) and stops if it exceeds 15 um.

The outline stays 148.824 x 124.200 um (core 146.664 x 122.040 um). Utilization, cells and
macros over the core as ``floorplan.tcl`` sizes it: 50.41% with the spares (73.5 um2 of them),
50.00% without. Routed, in run R9: sign-off's utilization 52.76% (standard cells, taps and macros
over the core; cell area 8,430.67 um2, release 1.0's R8 8,331.32 um2), of which the spares and
their ties take 73.48 um2, 0.41 points (Routed runs, below).

.. figure:: images/d2d_chan_spares.png

   Cluster map of ``d2d_chan`` on ``4_place`` of the test run below: outline and core, the four
   replay macros (grey), the ECO region (yellow), each cluster (red: with flops) and a 15 um
   circle around it (green). Run R9's routed partition gives the same map: the geometry that
   ``scripts/spare_cells.tcl`` writes for it equals the test run's line for line.

Top
---

30 clusters: 360 spares and 60 tie cells (Edisto-D2D specification, section Spare cells: about 1%,
about 355 of run T15's 35,465 routed cells).

.. list-table::
   :header-rows: 1

   * - Area
     - Clusters
     - Kind
     - Targets
   * - west region
     - ``west00`` to ``west17``
     - flops
     - 3 columns x 6 rows, x from 3.54 um to the region's east edge (38.61 um), y over the west
       pins' height less 10 um at the top (13.9 to 126.3 um)
   * - south strip
     - ``south0`` to ``south5``
     - combinational
     - one in the gap east of each partition (the last: the east margin), between the port
       buffers' six rows and the spines' band: 3.24 to 3.78 um
   * - north strip
     - ``north0`` to ``north5``
     - combinational
     - one in each of the same gaps, on the strip's two lowest rows (139.32 to 139.86 um), three
       rows below the port buffers' edge

Flops go only where the top's registers and their tree are. The south strip's only clock nets are
the matched spines and taps, 165 to 210 ps earlier than the block's registers (Edisto-D2D
specification, section Spare cells), so its clusters have none. The keep-outs
(``spares::top_keepouts``) hold every cluster off:

- the spines' band, 0.54 to 1005.37 x 5.13 to 9.99 um: ``clk_ring``'s spine three rows below
  ``clk_link``'s at 6.48 um and the taps 2.7 um above it (``cts.tcl``), with two rows of clearance;
- the west pin column, 3 um from the core's west edge;
- each partition's pin columns, the x span of its pins on its south edge below it and on its north
  edge above it (41.81 to 188.23 um for ``gen_chan[0].u_chan``).

.. figure:: images/d2d_top_spares.png

   Cluster map of ``d2d_top`` on ``placed.odb`` of the test run below: outline, the six partitions
   (grey), the west region (yellow), keep-outs (pink) and the clusters (red: with flops; blue:
   combinational). Run T16's routed top gives the same map (its geometry equals the test run's
   line for line).

The two maps were drawn from the test run below by::

  DATABASE=build/h_spares/d2d_chan/4_place.odb LEVEL=chan SPARE_MAP=build/h_spares/d2d_chan/spare_map.txt \
    openroad -no_init -no_splash -exit scripts/spare_cells.tcl
  /opt/eda/bin/python3 scripts/spare_map.py build/h_spares/d2d_chan/spare_map.txt doc/images/d2d_chan_spares.png

and the same with ``LEVEL=top`` on ``build/h_spares/d2d_top/placed.odb`` for
``doc/images/d2d_top_spares.png``.

Test run
--------

Run on commits 4bdba07 (partition) and b6d3f4a (top), in ``build/h_spares``. The partition
started from release 1.0's ``1_synth.v`` and ``3_pdn.odb``; each stage ran alone as
``CHAN_BUILD=build/h_spares/d2d_chan openroad -no_init -no_splash -exit flow/d2d_chan/<stage>.tcl``.
The top started from release 1.0's ``pdn.odb`` with ``top.mk``'s ``TOP_ENV`` pointed at that
folder (partition views of release 1.0, ``TOP_THREADS=4``). Other flow runs shared the machine, so
the times are long.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``3_2_spares``
     - 15 s
     - 48 clusters; plan's reach 13.20 um
   * - ``4_1_global``
     - 635 s
     - setup 42.9 ps at SS (release 1.0: 39.4 ps)
   * - ``4_2_scan``
     - 13 s
     - 17 chains, 9,948 flops, as in release 1.0
   * - ``4_3_repair``
     - 31 s
     -
   * - ``4_place``
     - 26 s
     - check_placement clean; setup 50.0 ps (release 1.0: 42.5 ps), replay loop 155.6 ps
   * - ``5_1_cts``
     - 109 s
     - sinks as in release 1.0; no ODB-0370
   * - top ``spares``
     - 3 s
     - 30 clusters
   * - top ``place``
     - 44 s
     - check_placement clean; port-group slacks as in release 1.0 within 0.6 ps
   * - top ``scan``
     - 10 s
     - 2,684 flops in chains 17 and 18, as in release 1.0
   * - top ``cts``
     - 103 s
     - tap and partition-pin arrivals as in release 1.0

Figures of ``scripts/spare_cells.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - largest distance of a standard cell to the nearest cluster
     - 13.23 um (``u_tx_build/u_crc/_1834_``, ``4_place``; limit 15 um)
     - not a rule at the top
   * - a cluster beside the ECO region
     - 0.75 um (limit 2.0 um)
     -
   * - spare flop clock pin to the nearest register on a clock leaf, after the tree
     - 6.80 um (``5_1_cts``, ``spare_chan00_dff_1``; limit 10 um)
     - 5.86 um (``cts.odb``, ``spare_west02_dff_0``)
   * - the same before the tree (a forecast)
     - 6.80 um (``4_place``)
     - 5.86 um (``placed.odb``)
   * - verdict
     - SPARE CELLS PASS on ``4_place`` and ``5_1_cts``
     - SPARE CELLS PASS on ``placed.odb`` and ``cts.odb``

The top's first plan put the west grid's top row at 126.1 um, above the registers, and its flops
read 9.7 um; the grid now stops 10 um below the highest west pin.

Routed runs: R9 and T16
-----------------------

Run R9 built the partition with the spares from synthesis, on the working tree of commit 1819f44
(Runs, R9). Run T16 built the top on R9 with ``make signoff`` on commit 61025ae, its ECO from
commit 4ec99ec (Runs, T16). Revision B on R9 is ``make eco-chan-b``, a step of that
``make signoff``. None of the three is released. ``scripts/spare_cells.tcl`` of commit faad1a9 ran
on the routed databases, one thread each::

  DATABASE=build/d2d_chan/6_3_final.odb LEVEL=chan openroad -no_init -no_splash -threads 1 -exit scripts/spare_cells.tcl
  DATABASE=build/d2d_top/final.odb LEVEL=top openroad -no_init -no_splash -threads 1 -exit scripts/spare_cells.tcl

each with ``SPARE_MAP`` set to a file under ``build/h_pages/spares``. They took 9.9 s (749 MB) and
3.5 s (422 MB). Excerpts: ``runs/r9_chan_route/spare_cells.txt`` and
``runs/t16_top_route/spare_cells.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run R9 (``6_3_final.odb``)
     - Top, run T16 (``final.odb``, after its ECO)
   * - spares and ties
     - 576 and 96 in 48 clusters; 0.97% of the 59,241 standard cells (test run: 1.04% of the
       55,349 cells of ``4_place``)
     - 360 and 60 in 30 clusters; 0.92% of the 39,079 standard cells
   * - largest distance of a standard cell to the nearest cluster
     - 13.23 um (``u_tx_build/u_crc/_1834_``; limit 15 um), as in the test run
     - not a rule at the top
   * - a cluster beside the ECO region
     - 0.75 um (``retrys``; limit 2.0 um)
     -
   * - spare flop clock pin to the nearest register on a clock leaf
     - 6.75 um (``spare_chan00_dff_1`` from ``u_link_ctrl/phase_timer_q[11]`` on
       ``clknet_leaf_288_clk_link_regs``; limit 10 um; test run 6.80 um at ``5_1_cts``)
     - 5.86 um (``spare_west02_dff_0`` from ``u_err_log.gen_entry[2].entry_q[34]`` on
       ``clknet_3_1_0_u_err_log.gen_entry[2].gated_clk``; test run 5.86 um at ``cts.odb``)
   * - verdict
     - SPARE CELLS PASS
     - SPARE CELLS PASS

Both verdicts include the structural checks of The check, below: every spare FIXED on a legal site
within 5 um of its tie-low, every input tied, no output loaded, the ties driving spares only, no
spare in a scan chain, dont_touch where it belongs. The cluster maps written for R9 and T16 equal
the test run's line for line, so the two pictures above hold for both runs. On R9's routed
database the check was seen to fail once more: ``SPARE_FAULT=untie`` printed the three misses of
the test run (``spare_lane00_nand2_0/A`` not tied and two dont_touch misses) and
``SPARE CELLS FAIL (3 misses)``, exit 1.

The top's share falls below the planned 1% (Edisto-D2D specification, section Spare cells): T16
routes 39,079 standard cells against the about 35,500 (T15's 35,465) that the clusters were counted
for, and its hold buffers grew by 3,208 over T15's (19,291 against 16,083; Runs, T16).

The partition's utilization with the spares, routed: sign-off's ``utilisation_pct`` of R9 reads
52.76%, standard cells, taps and macros over the core (8,430.67 um2 of cells, 77.01 um2 of taps and
endcaps, 936.32 um2 of macros, 17,898.87 um2 of core; ``build/signoff/d2d_chan/report.json`` and a
sum over ``6_3_final.odb`` in ``runs/r9_chan_route/spare_cells.txt``). The spares and their ties
take 73.48 um2 of it, 0.41 points. At
placement the lane band, macro row and flit band read 49.6%, 41.5% and 46.6% (R8, release 1.0:
48.9%, 40.2% and 45.3%; Runs, R9).

Sign-off with the spares: R9 passed sign-off, with ``lock`` compared (Runs, R9); structure, equiv
(9,952 of 9,952 registers proved equal), electrical, clocks and constrained ("0 register clock pins
have no clock") passed with no entry for the spares in ``signoff/d2d_chan.toml``. Revision B on R9
passed too, ``[frozen]`` with 0 changes of placement (``build/signoff/d2d_chan_b/report.json``).
The top's sign-off of T16 (``build/signoff/d2d_top/report.json``, written at 17:51 UTC on the
same ``final.odb``, SHA-256 equal) passed too: structure, equiv (2,688 of 2,688 registers proved
equal), clocks and constrained ("0 register clock pins have no clock") with no entry for the spares
in ``signoff/d2d_top.toml``.

Revision B on R9
~~~~~~~~~~~~~~~~

Revision B's ECO left every spare where it was: the same 672 cells and 96 tie nets, with the same
masters, places, orientations and FIRM status, and every pin on the same tie net, in
``build/d2d_chan_eco/6_final.odb`` as in R9's ``6_3_final.odb``. This was read from a dump of each
database's ``spare_*`` cells and tie nets, compared line by line; the dump was seen to differ on a
bad input, one spare flop moved one site (0.054 um) east in memory
(``runs/r9_chan_route/spare_cells_rev_b.txt``, which holds the dump's Tcl).

It did not keep their dont_touch. ``eco/rev_b.tcl`` sets dont_touch on the start cells for its
``repair_timing`` and then clears it on every instance and net of the block, the spares, ties and
tie nets among them. In R9's database 672 dump lines carry dont_touch (480 combinational spares,
96 ties, 96 tie nets; the 96 flops are free by design); in revision B's, none.
``scripts/spare_cells.tcl`` on revision B's ``6_final.odb`` prints 672 ``FAIL`` lines, each a
dont_touch miss, and ``SPARE CELLS FAIL (672 misses)``, exit 1; its other figures equal R9's
(13.23 um, 0.75 um, 6.75 um). No step after the ECO changed a spare: the 22 SLVT swaps of
``eco/rev_b_vt.tcl`` left their masters as they were. A repair run later on revision B's database
would be free to size or remove them.

At the top, T16's ``cts.odb``, ``routed.odb`` and ``final.odb`` give identical dumps: the top's
ECO left the spares as they were, dont_touch kept.

The check
---------

::

  DATABASE=build/d2d_chan/4_place.odb LEVEL=chan openroad -no_init -no_splash -exit scripts/spare_cells.tcl
  DATABASE=build/d2d_top/cts.odb LEVEL=top openroad -no_init -no_splash -exit scripts/spare_cells.tcl

It prints the counts by kind, the cluster list and the figures above, a ``FAIL`` line for each
miss, then ``SPARE CELLS PASS`` or ``SPARE CELLS FAIL`` with exit 1. It checks that every spare is
FIXED on a legal site, within 5 um of its cluster's tie-low; every input is on a tie cell's net and
every flop's clock on a tie-low's; no output drives a net with a load; tie nets drive spares only;
no spare is a scan flop or has a scan pin; combinational spares, ties and tie nets are dont_touch
and flops are not; each spare flop's clock pin lies within 10 um of a register's clock pin on a
clock net (a tree's leaf once the tree is built). At the partition every standard cell lies within
15 um of a cluster's box and a cluster within 2 um of the ECO region; at the top clusters with
flops lie west of the west region's edge and no cluster on a keep-out. On a database before the
tree it says that the flop figure is a forecast. It takes 7 s on ``4_place`` and 1 s on the top's
``placed.odb``.

It was seen to fail on two bad inputs, made in memory by ``SPARE_FAULT`` on the test run's
``4_place``:

- ``SPARE_FAULT=move`` (``spare_lane00_dff_0`` 30 um east): ``FAIL spare_lane00_dff_0 at 40.152
  55.620 um R0 is on no legal site of a row`` and ``FAIL spare_lane00_dff_0 lies 27.98 um from its
  cluster's tie-low (at most 5.0 um)``; ``SPARE CELLS FAIL (2 misses)``, exit 1.
- ``SPARE_FAULT=untie`` (``spare_lane00_nand2_0/A`` disconnected, its dont_touch lifted to do so):
  ``FAIL input spare_lane00_nand2_0/A is not tied (unconnected)`` and two dont_touch misses;
  ``SPARE CELLS FAIL (3 misses)``, exit 1.

Using a spare in a metal-only ECO
---------------------------------

No cell is placed, moved or resized; only wires change.

1. Pick the cluster nearest to the change (the check's cluster list). For a flop, take the
   register clock pin and leaf net that the check names beside it.
2. On the routed database, lift dont_touch from the spare and from its tie net
   (``setDoNotTouch 0``), then disconnect the inputs that the change uses from the tie net. The
   tie cell stays and keeps the cluster's other spares tied.
3. Connect the inputs to the functional nets and the output to the load, which leaves its old
   driver. A flop's ``CLK`` goes from the tie-low net to the leaf net, its ``D`` to its data.
4. Route: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on every net whose pins
   changed (the tie net among them), ``global_route -end_incremental``, ``detailed_route``, then
   fill and ``global_connect`` (closing notes, ECOs). Set dont_touch again on the spares that
   stay unused.

Sign-off
--------

Read: ``signoff help logic`` (structure, ``[frozen]``, equiv), ``signoff help timing``
(electrical, clocks, constrained), ``signoff help closing`` (ECOs) and ``signoff help early``.
None of ``signoff/*.toml`` needs an entry for the spares as they stand.

- Closing notes, ECOs: "Spares: create them after global placement, inputs tied, and set dont_touch.
  A dont_touch spare flop stops the tree builder (ODB-0370): leave flops free. signoff needs no
  entry for either." The spares here are made before global placement (Edisto-D2D specification,
  section Spare cells); the rest is as the notes say.
- structure: it lists latches, loops, constant outputs, unread inputs, undriven nets and nets
  with several drivers. Spare outputs are on no net, and every tie net has one driver. No entry.
- equiv: it compares outputs, registers, clocks and resets with ``files.synth``. The spare flops
  drive nothing that an output or a register reads; the closing notes above ask no entry.
- electrical: Liberty's and the SDC's slew, capacitance and fanout. The SDC sets no fanout limit,
  the tie cells' Liberty no capacitance limit, and a tie net spans one cluster. No entry.
- clocks and ``[frozen]`` ``clock_tree``: the spare flops are no sinks (same sink count after the
  tree), so the tree is as before. ``signoff/d2d_chan_b.toml`` keeps ``ports``, ``clock_tree``,
  ``placement``, ``pins``, ``pin_order`` and ``outline`` against revision A's start; revision B's
  ECO adds cells and leaves the FIXED spares unused, so it needs no entry. Revision B on R9
  passed it with 0 changes of placement (Routed runs, above).
  ``signoff/d2d_top_b.toml`` compares copies of one database and needs none.
- A later metal-only ECO that uses spares needs an entry in its own configuration: ``[frozen]``
  with ``keep`` holding ``base_layers`` (same cells in the same places), and, where it also keeps
  ``netlist`` or ``clock_tree``, ``except`` listing the spares that it used
  (``spare_<cluster>_*``, names as the failure prints them) with a reason, since ``clock_tree``
  counts a spare flop that joins a leaf as an added sink (closing notes, ECOs).
- constrained: OpenSTA's ``check_setup -verbose`` on the test run's ``4_place`` lists the 96
  spare flops' ``CLK`` pins as unclocked register pins, which release 1.0's ``4_place`` does not
  (both list ``rst_n`` without an input delay). Sign-off's own check does not count a clock pin
  held by a tie: ``signoff run signoff/d2d_chan.toml --early build/h_spares/d2d_chan/4_2_scan.odb
  --out build/h_spares/signoff_early_chan`` passed constrained 19 of 19, with "0 register clock
  pins have no clock" and "0 registers are clocked in no mode" in func and shift (SIGNOFF PARTIAL,
  5 checks passed, 56 s). The top's early run on the test run's ``scan.odb`` (``-D
  top_build=build/h_spares/d2d_top``, release 1.0's partition views) passed it too, 19 of 19
  (54 s). No entry.

Open
----

- Revision B's ECO clears dont_touch on the spares, their ties and tie nets (``eco/rev_b.tcl``),
  so revision B's database fails ``scripts/spare_cells.tcl`` with 672 misses. The ECO script
  would need to set it again on ``spare_*`` cells and their tie nets after its repair; this page
  changes no flow file.
- At the top the spares are 0.92% of the routed cells in T16, under the planned 1% (Edisto-D2D
  specification, section Spare cells), since the hold buffers grew; no cluster was added.
- The top's flop figure holds for T16's register spread (5.86 um, as at T15's); a change that moves
  the top's logic in the west region needs the check again.
- R9 and T16 are not released: release 1.1's build needs the check again on its own databases.
