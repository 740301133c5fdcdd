R13: the partition on the mended RTL
====================================

R13 is the first layout of the partition with the seven functional mends (run record "Functional
faults at the ports"). It took four builds in the main build folder. Each was ``make
signoff``'s step ``route-chan`` (eight threads) followed by ``signoff-chan`` (``signoff run
signoff/d2d_chan.toml --record -j 5``). Each build started from the first stage whose inputs had
changed. The RTL is that of dee822b throughout, and synthesis ran once, giving 55,667 cells (release
1.1: 55,444).

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Started at
     - Outcome
   * - 1
     - 7bacf36
     - synthesis
     - stopped in the fix stage: 14 slew misses, 320.5 to 332.9 ps on the 96 sinks of ``u_ring_seg/net2507``
   * - 2
     - 7e14f74: no signal net keeps more than 64 sinks from the routing repair on
     - global route
     - fix stage clean; SIGNOFF FAIL on ``ir`` (VSS 1.040%) and ``goals`` (die 18,511 um2)
   * - 3
     - 4212375: the core fixed at release 1.1's outline; at most two clock buffers on a rail within 5.4 um
     - floorplan
     - SIGNOFF FAIL on ``ir`` (VSS 1.032%); stopped after that check
   * - 4
     - 60ad8e7: at most one clock buffer on a rail within 5.4 um
     - global route, on build 3's clock tree
     - **SIGNOFF PASS**

Build 1: a net of 96 sinks
--------------------------

The fix stage (``flow/d2d_chan/fix.tcl``) cannot route, so it stops on any slew miss. All 14 misses
were OA211x2 C pins on ``u_ring_seg/net2507``, whose one BUFx6f drove 96 pins over 32 by 16 um.
The global route's estimate read 251 ps on the worst pin after the stage's last repair. The
extraction read 333 ps. Revision B's slew miss of release 1.1 was also a net of 96 sinks, and two
earlier misses were nets of 80 and 74. So from build 2 on, the routing repair splits every signal
net of more than 64 sinks before timing repair (41 nets in build 4, ``r13_chan_route/route_reports.txt``).
Lines: ``r13_chan_route/try1_fix_electrical.txt`` and ``r13_chan_route/5_2_repair_log.txt``
(build 2).

Builds 2 and 3: the outline, and clock buffers on one rail
----------------------------------------------------------

The floorplan derived the core from the cell area at 50% utilization. The mends grew the cell area
by 0.2%, and the rounding to whole rows made the die one row taller and 0.16 um narrower: 148.716 x
124.470 um, 18,511 um2, over sign-off's goal of 18,500 um2. From build 3 on, the core is fixed at
release 1.1's 2,716 sites by 452 rows (148.824 x 124.200 um die, 50.08% full with the macros). The
top's floorplan and the goal are built around that outline.

Static VSS drop failed twice on rails that several clock buffers shared. Each clock buffer draws 16
to 18 uW, and rails carry their current to M5 straps 5.4 um apart. In build 2, three clock buffers
(48 uW) within 5.4 um on one row read 1.040%. Build 3 allowed two per rail, and u_ram0's two macro
clock buffers, 0.76 um apart, read 1.032%. No other place in build 3 came above 0.66%. Build 4
applies the rule at the start of the global-route stage: a clock buffer whose rail holds another
within one strap pitch to its west moves two rows. The rule moved 108 of the 407 clock buffers and
left four pairs in the clock-gated trees of ``u_rx_check``. Lines:
``r13_chan_route/try2_signoff_fail.txt`` and ``try3_signoff_fail.txt``.

Build 4
-------

Global route: no overflow (28.9% of resources used), 475,964 um. Setup +10.8 ps at SS and hold
+9.8 ps at FF on its estimate. The replay macros' surroundings use 61.6% to 74.0% of their gcells
on average. Detailed route: 379,639 um in 1,521 s, 19.30 GB. The fix stage found no slew miss and
no hold endpoint under 5 ps, and it swapped nothing. ``6_3_final``: 59,352 cells, setup +22.3 ps
at SS, hold +5.0 ps at FF, replay loop 160.1 ps against the 120 ps that revision A keeps
(``r13_chan_route/route_reports.txt``, ``worst_paths.txt``).

``d2d_chan`` **SIGNOFF PASS**, 28 checks, ``lock`` compared (``r13_chan_route/signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or band
     - R13
     - Release 1.1's release run
   * - setup, worst of SS, TT, FF, both modes
     - 0 ps (+5 ps band)
     - +22.3 ps
     - +11.3 ps
   * - hold
     - 0 ps (+2 ps band)
     - +5.6 ps
     - +3.4 ps
   * - slew, worst corner
     - 320 ps (95% band)
     - 271.0 ps at SS, 84.7%
     - 286.1 ps, 89.4%
   * - static drop, VDD / VSS
     - 1%
     - 0.637% / 0.660%
     - 0.759% / 0.825%
   * - power
     -
     - 70.85 mW
     - 70.91 mW
   * - coverage, lines / branches
     - 90%
     - 96.3% / 95.8%
     - 95.0% / 94.0%
   * - mutants, all / control
     - 85% / 70%
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Pictures: ``r13_chan_route/d2d_chan_final.png`` (the routed partition, M4 to M6) and
``r13_chan_route/congestion.png`` (gcell usage at global route, the macros outlined).

Revision B on R13
-----------------

``make signoff``'s ``eco`` step on R13's ``6_3_final.odb`` with the patch of 8dc0bc1 and the
table of ``eco/rev_b_find_nets.py`` (3,777 s, four threads, routing check included), then
``signoff-chan-b`` (959 s). Lines: ``r13_chan_route/eco_b.txt`` and ``signoff_summary_b.txt``.

- The ECO added 133 cells, moved none and removed 3 (``u_retry/_902_``, ``u_ring_seg/_5735_`` and
  its tie). ``ack_skip_en_q`` went on ``clknet_leaf_8_clk_ring``, and the synchronizer's two
  registers on ``clknet_leaf_276_clk_link_regs``, both in reach with room.
- After the ECO's route the flow's extraction read -131.5 ps of setup at SS, from
  ``u_rx_check/payload_q[252]`` through link control's ``seq_clear`` (``u_link_ctrl/_05463_`` and
  three buffers, at 861 ps) and six gates of the patch (``rev_b_103``, two AND3, ``u_set_ready``,
  ``u_accept_set``, ``u_accept_hold``) into ``u_tx_build/ready_q``. The dry run on build 1 had read
  +20.3 ps on global-route parasitics. The SLVT stage swapped 60 cells, and it read -143.8 ps before
  and +7.7 ps after.
- ``d2d_chan_b`` **SIGNOFF PASS**, 29 checks, ``lock`` compared, ``frozen`` with no change of
  ports, clock tree, placement, pins or outline. Setup +7.7 ps at SS on the same path (band +5
  ps), hold +6.2 ps at FF. Slew 265.3 ps at SS (82.9%), the old revision B miss is gone. Clock slew
  51.6 ps at TT (at most 60). Drop 0.640% / 0.662%, power 70.86 mW. Coverage 96.3% and 95.9%,
  mutants 30 of 30 and 20 of 20.

The patch takes ``seq_clear`` six gates from ``accept_hold``. It could take it two gates from
``accept_hold``, as it already does with ``ack_valid``. That rework is not made, and revision B's
+7.7 ps rests on the 60 SLVT swaps.

Unchecked
---------

- The clock tree stage does not repeat (record "Release 1.1: the release run"), so another build of
  the same commit gives another tree, and the rail rule then moves other buffers.
- Four clock buffers stay in pairs on one rail. The IR check reads their rails under 0.66%.
