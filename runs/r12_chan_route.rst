R12: the partition with its clk_ring leaves split and the lockup latch on a leaf
==================================================================================

Commands: ``make signoff``'s steps on commit 6503362 (flow content; the commits up to 864ddad add
the top's reading of the views' clock arcs, scripts and documents), in the main build folder, from
synthesis (the stamps' inputs had changed): ``route-chan`` (eight threads), then ``signoff run
signoff/d2d_chan.toml --record -j 5``. The step log is ``build/signoff_steps/route-chan.log``.

What changed against R11 (runs/r11_chan_route.rst): the clock tree stage (``flow/d2d_chan/cts.tcl``)
alone. Synthesis and placement came out the same as R11's (``4_place.odb`` byte for byte).

- A ``clk_ring`` leaf whose sinks span more than the cluster diameter (30 um) is split in two along
  its longer side, each half with its own leaf buffer at its centre: ``clkbuf_leaf_9_clk_ring``,
  31 sinks over 50.7 x 4.6 um, gave 16 to ``clkbuf_split_9_clk_ring``.
- A register or latch that the tree builder hangs on a branch net gets a leaf buffer beside it:
  the chain 16 lockup latch ``scan_lockup_16`` (``clkbuf_branch_scan_lockup_16``).

The trial before the run, on R11's placement at the clock tree stage (SS, the stage's estimate,
``scripts/clock_sinks.tcl`` on the stage's database): ``clk_ring`` sinks 105.7 to 163.3 ps before,
135.6 to 149.1 ps after; ``clk_link`` 188.2 to 249.9 ps before and after. Splitting the leaves
behind the skid and output clock gates as well moved ``clk_link``'s earliest register from 188.2
to 183.5 ps, and was left out.

Outcome
-------

SIGNOFF PASS, 28 checks, ``lock`` compared (``build/signoff_steps/signoff-chan.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Guard band
     - R12
     - R11
   * - setup, worst of SS, TT, FF, both modes
     - +5 ps
     - +11.3 ps
     - +13.7 ps
   * - hold
     - +2 ps
     - +3.6 ps
     - +3.7 ps
   * - slew, worst corner
     - 95% of 320 ps
     - 286.2 ps at SS, 89.4% (``u_tx_build/u_crc/_1205_/B``)
     - 285.3 ps, 89.2%
   * - capacitance, worst corner
     - 95% of 23.04 fF
     - 15.52 fF at FF, 67.4%
     - 15.42 fF, 66.9%

Sign-off's other figures: wire 380,937 um, power 70.91 mW, static drop 0.825% (VSS), coverage 95.0%
of lines and 94.0% of branches, mutants 30 of 30 and 20 of 20; bench latencies 6 and 4 cycles, NAK
to replay 11 cycles.

Flow figures:

- Cells: 55,339 placed (as R11), 59,274 routed (R11 59,296).
- Global route 473,985 um (R11 474,195 um); setup +15.2 ps at SS, hold +7.7 ps at FF on its
  estimates.
- Detailed route: 0 violations, 1,995 s, 19.36 GB.
- Fix stage: setup 8.9 ps before and 11.7 ps after 11 SLVT swaps at SS, hold 5.0 ps at FF, on the
  flow's extraction.

Clocks
------

At SS on the routed layout and its SPEF (``scripts/clock_sinks.tcl``, ``CLOCK_SINKS_STAGE=6_3_final``,
summed by ``scripts/clock_sinks.py`` into ``r12_chan_route/clk_ring_final.txt`` and
``clk_link_final.txt``):

- ``clk_ring``: 275 sinks from 116.0 to 135.3 ps, 19.3 ps apart (R11: 90.8 to 150.4 ps, 59.6 ps).
  The flip-flops span 124.4 to 135.3 ps (R11 123.6 to 150.4 ps); the lockup latch is at 116.0 ps
  (R11 90.8 ps). The partition's latest ``clk_ring`` register is 15.1 ps earlier than R11's.
- ``clk_link``: 9,698 register clock pins from 203.6 to 233.9 ps (R11 203.6 to 234.4 ps): the tree
  ends no later.

Revision B on R12
-----------------

``make signoff``'s ``eco`` step on commit 6503362's ``eco/rev_b.tcl`` (5,130 s; the first start of
the step was stopped by hand three minutes in and started again), then ``signoff run
signoff/d2d_chan_b.toml --record -j 5`` (1,428 s; ``build/signoff_steps/signoff-chan-b.log``).

- The ECO: 132 cells added, 0 moved, 3 removed (``u_retry/_808_``, ``u_ring_seg/_5527_`` and its
  buffer), 22 swapped to SLVT by ``eco/rev_b_vt.tcl`` (setup 2.5 to 23.0 ps on its own session,
  hold -5.8 ps there on ``u_rx_check/out_write_q/SI``, whose driving net had no parasitics in that
  session). Revision A's wires stayed on 411 clock nets.
- The new registers' leaves: ``ack_skip_en_q`` on ``clknet_leaf_10_clk_ring`` (in reach, latest
  register 139.8 ps); the synchronizer's ``meta_q`` and ``q`` on ``clknet_leaf_289_clk_link_regs``,
  the nearest leaf with room, 57.6 and 53.4 um from its buffer, since no ``clk_link`` leaf in reach
  had fewer than 30 registers.
- ``d2d_chan_b`` **SIGNOFF FAIL**, 28 checks passed, ``clocks`` failed: clock slew 61.2 ps at TT
  (at most 60 ps) on ``u_ring_seg/u_ack_skip_sync/meta_q/CLK``, the far end of that leaf's new
  wire, in ``func`` and ``shift``. ``frozen`` passed (no change of ports, clock tree, placement or
  pins), as did every other check: setup +14.7 ps at SS (``out_read_q`` to ``fab_rx_data[2]``),
  hold +3.2 ps at FF, slew 283.4 ps at SS (88.6%), power 70.92 mW, mutants 30 of 30 and 20 of 20.
- ``clk_link`` in the partition at SS (``scripts/clock_sinks.tcl`` on revision B's ``6_final`` and
  ``6_routed.spef``, ``b_clk_link_final.txt``): 203.7 to 234.9 ps against revision A's 203.6 to
  233.9 ps. Leaf 289 went from 219.1-219.9 ps to 225.3-229.2 ps with the two registers; the
  partition's latest register, on ``clknet_leaf_247_clk_link_regs``, 1.0 ps later than revision A's
  (T17: 4.5 ps later). The registers that the patch left alone moved by -0.5 to +9.9 ps, the most
  on leaf 289.

The leaf rule is revised after this run (``eco/rev_b.tcl``, ``leaf_with_room``): a leaf in reach
is taken even when it is full, and a leaf out of reach only when none is in reach. The next section
runs it.

Revision B on R12, with the revised leaf rule
---------------------------------------------

``make signoff`` on commit 02bbb52 (``eco/rev_b.tcl`` of c80837c), in the main build folder. Its
``route-chan`` step found every stage's inputs unchanged and built nothing (the routing check alone,
321 s), and ``signoff-chan`` gave R12's figures again. The ``eco`` step then ran on R12's
``6_3_final.odb`` (6,402 s, four threads). The step ``signoff-chan-b`` (1,490 s) failed on
``clocks`` only, because ``signoff/pending`` still held the row ``d2d_chan_b:clocks`` and nothing
failed under it. The script was stopped there while ``top-b`` went on. Then the rows
``d2d_chan_b:clocks`` and ``d2d_top_b:levels`` came out of ``signoff/pending``, and ``make
signoff-step-signoff-chan-b`` ran again on the same database (1,427 s;
``build/signoff_steps/signoff-chan-b.log``; ``r12_chan_route/signoff_summary_b2.txt``).

- The ECO: 132 cells added, 0 moved, the same 3 removed, 22 swapped to SLVT. Its SLVT stage read
  -4.9 ps of setup at SS before the swaps and +18.9 ps after, and -9.4 ps of hold at FF, on its own
  session with two corners loaded. Revision A's wires stayed on 411 clock nets
  (``r12_chan_route/eco_b2.txt``).
- The new registers' leaves: ``ack_skip_en_q`` on ``clknet_leaf_10_clk_ring``, as before (in reach
  with room). The synchronizer's ``meta_q`` and ``q`` went to ``clknet_leaf_277_clk_link_regs``,
  in reach and full (30 registers). Of the leaves in reach, its latest register was the earliest:
  241.7 ps on the ECO session's parasitics. Both stages share the leaf.
- ``d2d_chan_b`` **SIGNOFF PASS**, 29 checks, ``lock`` compared.
  - ``clocks`` passed: clock slew 48.1 ps at TT at most, on ``u_link_ctrl/rx_map[18]/CLK``. The
    first ECO read 61.2 ps on ``meta_q``.
  - ``frozen`` passed.
  - Setup +14.0 ps at SS (first ECO +14.7 ps); hold +3.7 ps at FF (+3.2 ps).
  - Slew 280.1 ps at SS (87.5%); power 70.91 mW; static drop 0.829%.
  - Coverage 95.1% of lines and 94.1% of branches; mutants 30 of 30 and 20 of 20.
- ``clk_link`` in the partition at SS (``scripts/clock_sinks.tcl`` on revision B's ``6_final`` and
  ``6_routed.spef``; ``r12_chan_route/b2_clk_link_final.txt``): 203.7 to 235.0 ps, against revision
  A's 203.6 to 233.9 ps.
  - Leaf 277 went from 218.0-218.9 ps (30 sinks) to 220.2-222.5 ps (32 sinks). The two new
    registers are at 220.2 ps, 12.5 ps before the partition's latest.
  - The registers that the patch left alone moved by -1.4 to +3.9 ps, mean +0.6 ps; the most moved
    are on leaf 277.
  - The latest, on ``clknet_leaf_247_clk_link_regs``, is 1.1 ps later than revision A's (first ECO:
    1.0 ps).
  - ``clk_ring`` (``b2_clk_ring_final.txt``): 116.0 to 135.6 ps (revision A 116.0 to 135.3 ps).
    Leaf 10 went from 125.6-125.7 ps with 5 sinks to 127.0-128.2 ps with 6.
