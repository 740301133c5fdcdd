R11: the partition with the skid clock gates' enables from registered state
===========================================================================

Commands: ``make route-chan`` (eight threads) on commit cc7487f, from synthesis, in the main build
folder; its fix stage again on commit 2205a8a (``make route-chan``, which reran ``6_2_fix`` and
``6_3_final`` alone, their stamps' inputs having changed); then ``make signoff`` from commit
2205a8a's working tree with the documents of later commits, in a checkout beside the locked limits.

What changed against R9 (runs/r9_chan_route.rst): the RTL of ``d2d_tx_build`` (design review R5-1:
the skid's entry under the write pointer loads on every ready cycle, and the clock gates' enables
are ``ready_q`` and the write pointer alone), and the fix stage's SLVT swaps on failing setup paths
(``flow/d2d_chan/vt_swap.tcl``). The flow is otherwise R9's.

Outcome
-------

SIGNOFF PASS, 28 checks, ``lock`` compared (``signoff run signoff/d2d_chan.toml --record -j 5`` in
``make signoff``, 1,136 s, after sign-off's routing check in 224 s for the step). Every guard band of
the partition's own sign-off is met:

.. list-table::
   :header-rows: 1

   * - Figure
     - Guard band
     - R11
     - R9
   * - setup, worst of SS, TT, FF, both modes
     - +5 ps
     - +13.7 ps at SS
     - +14.2 ps
   * - hold
     - +2 ps
     - +3.7 ps at FF
     - +2.6 ps
   * - slew, worst corner
     - 95% of 320 ps
     - 285.3 ps at SS, 89.2% (``u_ring_seg/_4159_/A``)
     - 299.5 ps at FF, 93.6%
   * - capacitance, worst corner
     - 95% of 23.04 fF
     - 15.42 fF at FF, 66.9%
     - 15.74 fF, 68.3%
   * - routing
     - clean
     - pass (0 violations)
     - pass

Sign-off's other figures: 59,296 cells, wire 380,994 um, power 70.91 mW (R9 70.86 mW), static
drop 0.829% (VSS); bench latencies 6 and 4 cycles, NAK to replay 11 cycles; coverage 95.0% of
lines and 94.0% of branches; mutants 30 of 30 and 20 of 20 caught.

Revision B's ECO on R11 (the same ``make signoff``, ``eco`` step, 4,272 s with the whole partition
routed again): 132 cells added, 0 moved, 3 removed, 24 swapped to SLVT (``eco/rev_b_vt.tcl``, setup
6.0 to 18.1 ps on its own extraction). ``d2d_chan_b`` SIGNOFF PASS, 29 checks, ``lock`` compared,
``frozen`` against R11 with no change of ports, clock tree, placement or pins: setup +7.3 ps at SS,
hold +4.5 ps at FF, slew 284.7 ps at SS (89.0%), power 70.94 mW, mutants 30 of 30 and 20 of 20.

Flow figures (``r11_chan_route/``):

- Cells: 55,339 placed (R9 55,349), 59,296 routed (R9 59,241). Band utilization at placement
  49.6%, 41.7%, 46.3% (R9 49.6%, 41.5%, 46.6%).
- Global route 474,195 um (R9 470,843 um); setup +15.4 ps at SS, hold +6.5 ps at FF on its
  estimates (``global_route_slack.txt``). No gcell over 100% (``5_2_congestion.png``).
- Detailed route: 0 violations, 1,628 s, 19.32 GB.
- The flow's extraction after the detailed route read setup +3.2 ps at SS, on the reset's fan-out
  from ``u_reset_link/u_second`` through five buffers into ``u_lane_restore/raw_q[27]``, and
  ``signoff run signoff/d2d_chan.toml --only slack,electrical,parasitics,corners`` on that layout
  read the same +3.2 ps (hold +3.7 ps, slew at FF 258.9 ps on ``u_ring_seg/_4413_/A``). The fix
  stage of commit 2205a8a swapped seven cells of that path for their SLVT twins, with no wire
  changed: setup +15.3 ps, hold +6.5 ps at FF on the flow's extraction (``fix.txt``).
- ``clk_link`` in the partition at SS: 170.5 to 234.4 ps, 63.9 ps of skew (R9: 174.2 to 238.7 ps)
  (``clock_tree.txt``).
- ``clk_ring`` in the partition at SS on the routed layout and its SPEF (``scripts/clock_sinks.tcl``
  with ``CLOCK_SINKS_STAGE=6_3_final``, summed by ``scripts/clock_sinks.py`` into
  ``clk_ring_final.txt``, run on commit effe366 against this run's database): 275 sinks from 90.8
  to 150.4 ps, 59.6 ps apart. The earliest is the chain 16 lockup latch ``scan_lockup_16``, which
  the tree builder hung on the branch net ``clknet_1_1__leaf_clk_ring`` with no leaf buffer; the 274
  flip-flops span 123.6 to 150.4 ps (26.8 ps). The latest are the 29 sinks of
  ``clkbuf_leaf_9_clk_ring`` (141.1 to 150.4 ps), a cluster of 31 sinks before the far-sink rule
  that spans 50.7 um of the flit band, against the 30 um cluster diameter; its buffer leaves at
  139.8 ps, the other leaves at 122.1 to 135.1 ps. At the clock tree stage, on its estimate, the
  same tree read 105.7 to 163.3 ps (``clk_ring_cts.txt``).

Pictures: ``6_3_final.png`` (the routed partition) and ``5_2_congestion.png``.
