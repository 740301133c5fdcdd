R7: the partition with denser macro straps, routed and signed off
=================================================================

Command ``make route-chan`` with 8 threads, on R6's synthesis and the flow of commit 013d754:
M5 straps every 1.08 um over the replay macros (``pdn.tcl``), a 20% slew margin at the
global-route repair (``global_route.tcl``) and the fix stage that swaps buffers on hold paths
(``fix.tcl``). Then ``signoff run signoff/d2d_chan.toml --record -j 6`` on the layout of ``make
route-chan`` of commit a04b0ed, with ``signoff/pending`` holding no partition row. Outcome:
SIGNOFF PASS with 28 checks passed. Report excerpts: ``r7_chan_route/``.

Placement gave 54,678 cells and +42.5 ps; the clock tree put ``clk_link`` at 201.7 to 267.8 ps
with 66.1 ps of skew (SS, late derate, the macros' read clocks included; ``clock_tree.txt`` is for
the final layout). Global routing ended with no overflow (+14.9 ps, loop 140.7 ps,
``global_route_usage.txt``), and the macros' surroundings are 62 to 75% used on average
(``macro_congestion.txt``), as in R6. The detailed router took 39 minutes at 19.5 GB and ended
with no violation. The final layout has 58,487 cells (``6_3_final.png``).

Tool lines
----------

``r7_chan_route/fix.txt``::

  stage 6_2_fix
  cells swapped 6, none added, no wire changed
    input3218 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    u_replay_buf/hold6819 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    input3792 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    input3793 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    input3781 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
    input3784 BUFx2_ASAP7_75t_L -> HB2xp67_ASAP7_75t_L
  endpoints under 5.0 ps of hold slack after the swaps 1
  worst setup slack 18.5 ps, worst hold slack 4.4 ps

``r7_chan_route/slack_and_hold.txt``::

  stage 6_3_final, mode func
  setup SS worst 18.5 ps total 0.0 ps failing endpoints 0
  hold SS worst 12.5 ps total 0.0 ps failing endpoints 0
  hold TT worst 8.5 ps total 0.0 ps failing endpoints 0
  hold FF worst 4.4 ps total 0.0 ps failing endpoints 0

``r7_chan_route/replay_loop.txt``::

  replay loop worst setup slack 149.4 ps (revision A needs 120 ps)

``r7_chan_route/signoff_summary.txt``::

  signoff run signoff/d2d_chan.toml --record -j 6 (commit a04b0ed's layout of make route-chan; signoff/pending without its d2d_chan rows)
  PASS  electrical   13 of 13 items passed, 403 s
  PASS  slack        42 of 42 items passed, 410 s
  PASS  ir           2 of 2 items passed, 1374 s
  SIGNOFF PASS d2d_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Diagnosis
---------

On the flow's extraction of ``6_final``, setup is +18.5 ps at SS and the loop keeps 149.4 ps.
``signoff run --only electrical,ir,timing`` on ``6_final`` passed slew and IR (0.51% on VDD,
0.65% on VSS) and failed hold at FF by 0.9 ps on one port path, ``fab_rx_ready`` into
``u_rx_check/out_count_q[1]``. Two earlier forms of the fix stage were tried on this layout and
left out. With an incremental detailed route after the repair (one slew buffer and seven hold
buffers), the router stopped with DRT-1231 on ``u_tx_build/wr_data[153]/SI``, a pin that nothing
touched, and after the retry stayed at 25 violations. With every signal wire taken off and the
layout routed again, the router ended clean in 34 minutes, but one net of ``d2d_bond_mon`` (a
BUFx10 driving 94 pins, ``u_bond_mon/net3199``) came out at 388 ps of slew at FF against 320 ps,
with the same capacitance as before. An incremental route of that one net stopped on DRT-1231 at
``u_rx_check/out1_q[98]/SE``.

Fix that followed
-----------------

The stage that stands swaps a buffer on each hold path for the delay buffer of the same width
whose pins hold the router's access points, and changes no wire: two BUFx2 became HB2xp67
(``input3218`` and ``u_tx_build/hold6818``), and hold at FF went to +4.4 ps (``fix.txt``,
``slack_and_hold.txt``).

Sign-off on the result passed setup +18.5 ps and hold +4.4 ps in both modes at every corner, slew
and capacitance within Liberty's limits, IR drop 0.511% on VDD (at ``u_replay_buf/u_ram3``) and
0.647% on VSS against 1%, LVS, DRC, routing, equivalence, the RTL comparison, gate-level
simulation, crossings, coverage (95.0% of lines, 94.0% of branches) and mutants (27 of 30, 18 of
20). The RTL comparison rests 22 of its 30,991 compare points on 20,000 random cycles rather than
a proof, as the run's note says. Antenna is not applicable (the technology LEF has no antenna
rules). Revision B's ECO starts from this layout (eco_r7.rst).

Figures
-------

Setup slack is the worst at SS (0.63 V, 100 C) in ``func``, with 5% derates, the replay macros'
10% derate and 27 ps of setup uncertainty, on the flow's extraction with the clock tree built;
hold is at FF. DRC is the detailed router's count of violations. Sign-off figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (before)
     - R7 ``6_final``, before the swaps
     - R7 ``6_3_final``
   * - WNS (ps)
     - +5.4
     - +18.5
     - +18.5
   * - TNS (ns)
     - 0
     - not recorded
     - 0
   * - hold at FF (ps)
     - -0.5
     - -0.9 (sign-off, one port path)
     - +4.4
   * - replay loop slack (ps)
     - 138.6
     - 149.4
     - 149.4
   * - IR drop VDD / VSS
     - 1.641% / 1.392%
     - 0.51% / 0.65%
     - 0.511% / 0.647%
   * - global-route overflow
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - cells
     - 58,554
     - not recorded
     - 58,487
   * - cell area (um2)
     - 9,364 with macros
     - not recorded
     - 8,345.7 (sign-off, cells)
