Hold buffers of the top
=======================

Release 1.0's routed top (run T15) holds 16,083 hold buffers, all ``BUFx2_ASAP7_75t_L``: 16,082
named ``hold<N>`` by ``repair_timing`` and one, ``eco_hold_0``, added by the top's ECO. The
README's count of 16,082 equals the number of ``hold<N>`` buffers. This page says which pins
they delay, what they add, and which share of them comes from the partition's views, from the
flow's margins and estimates, and from the port budgets.

What was run
------------

On commit 2979a94, in the build folder of release 1.0:

- ``make hold-buffers checks_build=build/h_hold`` (``scripts/checks.mk``, 32 s, 2 threads). It
  runs ``scripts/hold_buffers.tcl`` twice on ``build/d2d_top/final.odb``, release 1.0's top
  (md5 ``baef8bf5f2cc845c4b3a4a3820a46c8e``, equal to the release build's), with R8's views
  ``build/d2d_chan/views/d2d_chan_FF.lib`` and ``constraints/d2d_top.sdc`` in ``func`` at FF:
  first on placement estimates with the RC of ``flow/d2d_top/repair.tcl``, then on the top's
  sign-off extraction of release 1.0 (``build/signoff/d2d_top/parasitics/FF.spef``; it differs
  from the release build's copy in its date line only), each pin split against the first
  session. Excerpts: ``runs/t15_top_route/hold_buffers.txt`` and
  ``runs/t15_top_route/hold_buffers_estimate.txt``.
- The same script with ``CORNER=SS`` on the sign-off extraction
  (``runs/t15_top_route/hold_buffers_ss.txt``), with ``MODE=shift`` at FF, and on placement
  estimates of ``build/d2d_top/repaired.odb``, the database that the hold repair wrote
  (``runs/t15_top_route/hold_buffers_repaired.txt``).

The script traces each hold buffer back through buffers and inverters to the driver of its net
and forward to the pins that it delays. It times each delayed pin's worst hold path, counts the
hold buffers on it (the chain) and sums their delay, each buffer with the wire it drives. The
slack without the buffers is the slack less that delay; the wire that would join driver and pin
without them is not timed again. Its check was seen to fail: on ``build/d2d_top/cts.odb``, which
has no hold buffer, it stops with ``HOLD BUFFERS FAIL`` and the target fails; with a views folder
that has no FF view, it fails the same way.

Where hold is repaired
----------------------

- ``flow/d2d_top/repair.tcl`` alone repairs hold: ``repair_timing -hold`` on placement estimates
  at SS and FF together, with ``hold_margin`` 10 ps, ``hold_setup_margin`` 20 ps and
  ``hold_buffer_percent`` 70. Before it, the flow alone (not the SDC) sets a minimum delay of
  ``ring_hold_extra`` 30 ps to the partitions' ``ring_in_vld`` and ``ring_in_dat`` pins and a
  minimum output delay 25 ps below the SDC's 0 ps (``phy_hold_extra``) on ``phy_tx_lane``. The
  estimate sets the spine's RC (0.0131 ohm/um, 0.101 fF/um) on every clock net. Its log reads
  3,395 endpoints in violation, 16,083 hold buffers inserted, and a last worst slack of
  -7.894 ps at ``gen_chan[0].u_chan/fab_tx_valid`` (RSZ-0064).
- ``flow/d2d_top/cts.tcl`` and ``flow/d2d_top/route.tcl`` repair no hold. ``route.tcl`` says
  why: on global-route estimates the fabric inputs read up to -51.6 ps at FF.
- ``flow/d2d_top/eco.tcl`` puts one ``BUFx2`` (``eco_hold_<N>``) in front of each hold endpoint
  that sign-off failed, and takes hold buffers away where the flat window needs setup. On T15 it
  added ``eco_hold_0`` before ``u_err_log.gen_entry[0].entry_q[18]$_SDFF_PP0_/SI`` (the probe
  read -1.9 ps) and removed ``hold13863`` before ``gen_chan[0].u_chan/fab_tx_valid``.

The constraints (``constraints/d2d_top.sdc``): hold uncertainty 8 ps. Every input has a
minimum delay of 0 ps and every output a minimum output delay of 0 ps. Both count from
``at_mean_arrival``, the top register nearest the mean arrival of the top's own registers, not
the partitions'. The port budgets (PHY 310 ps, fabric 440 ps, ring and scan 4,000 ps) are maximum
delays and take no part in hold.

Breakdown
---------

Sign-off extraction, ``func``, FF (``hold_buffers.txt``). The chain and delay are medians over
the class's pins, with minimum and maximum. Slack is with the buffers, and without them is that
slack less their delay. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Class: driver to delayed pins
     - Buffers
     - Pins
     - Chain
     - Delay
     - Slack
     - Slack without
   * - port ``phy_rx_lane`` to ``d2d_chan`` ``phy_rx_lane``
     - 8,421
     - 1,824
     - 5 (4 to 6)
     - 48.0 (38.3 to 57.7)
     - 33.0 (22.9 to 45.6)
     - -11.3 (-24.2 to +2.9)
   * - port ``fab_tx_data`` to ``d2d_chan`` ``fab_tx_data``
     - 7,499
     - 1,536
     - 5 (4 to 6)
     - 49.7 (39.5 to 59.3)
     - 32.2 (22.2 to 45.3)
     - -16.2 (-26.0 to -2.6)
   * - ``u_ring_node`` registers to P0's ``ring_in_dat`` and ``ring_in_vld``
     - 112
     - 17
     - 7 (5 to 8)
     - 73.4 (56.8 to 83.6)
     - 86.5 (82.9 to 91.1)
     - +13.0 (+6.1 to +29.7)
   * - port ``fab_rx_ready`` to ``d2d_chan`` ``fab_rx_ready``
     - 36
     - 6
     - 6
     - 56.8 (56.6 to 56.9)
     - 30.1 (25.6 to 36.6)
     - -26.7 (-31.0 to -20.1)
   * - port ``fab_tx_valid`` to ``d2d_chan`` ``fab_tx_valid``
     - 5
     - 5
     - 1
     - 9.4 (9.4 to 9.6)
     - 9.4 (6.4 to 13.9)
     - -0.2 (-3.2 to +4.4)
   * - ``scan_in[18]`` to ``u_clk_mon.gray_q[0]`` SI
     - 4
     - 1
     - 4
     - 54.1
     - 15.3
     - -38.8
   * - ``scan_in[17]`` to ``u_err_log.gen_entry[0].entry_q[18]`` SI
     - 2
     - 1
     - 2
     - 25.0
     - 10.1
     - -14.9
   * - top register to top register (``u_ring_node`` to ``u_ring_node`` and ``u_repair_mgr``
       SI, ``u_err_log`` SI, ``u_reset_ring`` D)
     - 4
     - 4
     - 1
     - 11.3 to 12.4
     - +12.8 to +19.9
     - +0.9 to +8.6

The ring row's ``ring_in_dat`` figures cover its 16 pins; ``ring_in_vld`` has a chain of 6,
59.7 ps, +83.4 ps and +23.7 ps. 58 of the ring's 112 buffers sit before the ring node's nets
split, so they also delay 15 pins of the ring node's own logic, which keep +75.5 ps or more
without them. The ``scan_in[17]`` pair is one ``hold<N>`` and ``eco_hold_0``. P0 has no
``fab_tx_valid`` buffer since the ECO. No hold buffer sits on ``phy_tx_lane``, ``fab_rx_data``,
``fab_rx_valid``, ``fab_tx_ready``, ``ring_out_*`` or ``scan_out``. In the top's sign-off table at
FF in ``func``, ``phy_tx_lane`` keeps +61.0 ps of hold and the others more, so
``phy_hold_extra`` cost nothing.

Chain lengths: ``phy_rx_lane`` 711 pins of 4, 1,101 of 5, 12 of 6; ``fab_tx_data`` 190 of 4,
1,337 of 5, 9 of 6. Each chain has hold buffers on both sides of the port's input buffer
(``input<N>``). One ``BUFx2`` with its wire adds 9.8 ps at FF on average over those 15,920
buffers, and 16.7 ps at SS (PHY median 83.5 ps for 5).

Per partition: 2,829 buffers into P0 (578 pins, the ring's among them), 2,637 into P1, 2,685 into
P2, 2,646 into P3, 2,660 into P4 and 2,616 into P5 (562 pins each). Another 10 delay top
registers. The mean chain runs from 4.65 (P5) to 4.89 (P0). At sign-off the partitions'
``clk_link`` pins arrive at 276.0 ps (P0) to 286.9 ps (P5), which is why the mean need rises from
17.2 ps to 28.9 ps. On the repair's estimates they read 282.9 to 284.4 ps, and the mean need
runs from 42.0 ps (P5) to 43.7 ps (P0). The chains follow that order.

Cause
-----

**PHY and fabric inputs (15,961 buffers).** Here is the hold check at a partition input at FF,
with the medians of ``phy_rx_lane`` on the sign-off extraction (``hold_buffers.txt``):

- launch: the port budget's reference ``u_reset_link.u_first/CLK`` at 331.4 ps (early), plus
  the SDC's minimum input delay of 0 ps;
- capture: the partition's ``clk_link`` pin at 282.7 ps (late), 48.7 ps before the reference;
- check: the view's ``hold_rising`` at the pin, 62.9 ps (54.9 to 71.0). It is 68.6 ps for
  ``fab_tx_data``, 77.8 ps for ``fab_rx_ready`` and 52.2 ps for ``fab_tx_valid``;
- uncertainty: 8.0 ps.

So the data must take 282.7 + 62.9 + 8.0 - 331.4 = 21.7 ps through the top (the need; 7.5 to
34.5 ps). The top's path without hold buffers is the port's driver, ``input<N>`` and the wires:
10.3 ps. The check in the view is the partition's clock tree beyond its pin, less its fastest
path from the pin to a register, plus that register's hold. It is larger than the 48.7 ps by
which the reference follows the partition's pin. The PHY and fabric are allowed to change their
data at the top registers' mean edge (minimum input delay 0 ps), and the partitions' registers
capture later than that edge at FF.

Each pin's buffer delay splits exactly into four parts against the session on repair's
estimates (``hold_buffers.txt``, last table, means per pin, ``phy_rx_lane`` / ``fab_tx_data``):

- deficit at sign-off's timing, need less top path: 11.3 / 16.0 ps. This comes from the views'
  check, the uncertainty and the clock offset above;
- slack that the estimates leave with the buffers: 15.1 / 15.5 ps. That is ``hold_margin``
  10 ps, plus the overshoot of the last buffer of about 9.8 ps;
- more need on the estimates: 19.0 / 19.0 ps. On ``repair.tcl``'s RC the port budget's reference
  is ``u_clk_mon.gray_q[0]`` at 314.3 ps, 17.1 ps before the extraction's 331.4 ps. The
  partitions' pins read about the same (283.7 ps against 282.7 ps). ``repair.tcl`` gives every
  clock net the spine's RC, so the top's own tree below its tap reads fast;
  ``flow/d2d_top/cts.tcl`` (``split_mean_arrival``) names the same effect on the top's local tree
  and takes M4's RC for it;
- the rest (buffer and path delay on the estimates against the extraction): -0.8 / -1.8 ps.

The totals are 44.6 / 48.6 ps. Weighted over the 3,360 ``phy_rx_lane`` and ``fab_tx_data`` pins:
29% of the delay is the deficit at sign-off, 41% the estimate's early clock, 22% ``hold_margin``,
11% the last buffer's overshoot and -3% the rest. Of the 15,920 buffers that is about 4,600,
6,500, 3,400, 1,800 and -400. On ``repaired.odb`` the estimates read the same medians within
0.3 ps (need 40.5 ps against 40.4 ps for ``phy_rx_lane``), and every PHY and fabric data pin
keeps 10.3 ps or more there: the repair stopped at its margin. ``fab_rx_ready`` (36) follows the
same split: deficit 26.1 ps, left 14.1 ps, estimate 19.0 ps.

``fab_tx_valid`` (5): one buffer each. The repair stopped there: its setup limit
(``hold_setup_margin`` 20 ps, set after ``fab_tx_valid[0]`` missed setup at SS in run T10)
left these pins at -7.6 ps to -4.9 ps on its estimates. At sign-off they hold by +6.4 ps to
+13.9 ps, and without the buffer by -3.2 ps to +4.4 ps. The estimate asks 17.6 ps more than the
extraction. P0's buffer went in the ECO for flat setup, and P0 signs off at +7.3 ps.

**Register ring into P0 (112).** At sign-off every ring pin holds without its buffers (+6.1 ps
at worst, ``ring_in_vld`` +23.7 ps). The buffers come from the flow alone: ``ring_hold_extra``
30 ps and ``hold_margin`` 10 ps, on estimates that read the ring node's ``clk_ring`` registers
52.7 ps earlier than the extraction does (launch 249.1 ps against 301.9 ps). Against the SDC
the estimates leave 44.8 ps on these pins with the buffers (mean) and -29.1 ps without them
(median). The
30 ps answered run T5's extraction on earlier views; on R8's views the need at sign-off is
-6.8 ps.

**Scan inputs (6).** ``scan_in[18]`` enters ``u_clk_mon.gray_q[0]``, whose clock arrives at
379.9 ps, 48.5 ps after the reference. With the SDC's minimum input delay of 0 ps the need is
60.0 ps against a top path of 21.2 ps, so 4 buffers. This pin misses without them at SS too
(-44.4 ps). ``scan_in[17]`` into ``u_err_log`` on ``clk_ring`` needs 37.7 ps against 22.8 ps;
repair's buffer left it at +6.6 ps on its estimates and the ECO added the second.

**Top register to register (4).** Each holds at sign-off without its buffer (+0.9 ps to
+8.6 ps), below ``hold_margin``: they are the margin's.

**Corners and modes.** At SS every class but the two scan inputs holds without the buffers:
``phy_rx_lane`` +19.7 ps at worst, ``fab_tx_data`` +2.0 ps, ``fab_rx_ready`` +7.4 ps,
``fab_tx_valid`` +52.7 ps, the ring +79.8 ps (``hold_buffers_ss.txt``). The buffers are the FF
corner's. In ``shift`` at FF every class reads as in ``func``, but no hold path reaches the
``u_err_log`` SI pins of ``scan_in[17]`` and of the register-to-register class.

What would change them
----------------------

- The views: each ps of a partition input's hold check at FF is a ps of need at that pin. With
  9.8 ps a buffer, each 9.8 ps over the 3,372 PHY and fabric inputs costs about one buffer a
  pin. Views with on-chip variation on their check arcs raise the check. With today's buffers the
  PHY and fabric data pins keep 22.2 ps or more, ``fab_rx_ready`` 25.6 ps and ``fab_tx_valid``
  only 6.4 ps. ``make hold-buffers hold_views=<folder>`` reads new views on the same database.
  ``hold_database=`` reads a rebuilt top and counts its repair's buffers.
- The repair's clock estimate: about 19 ps a pin, 41% of the PHY and fabric delay, and 52.7 ps
  of launch on the ring. Timing the top's local tree on M4's RC, as ``split_mean_arrival`` does,
  or repairing hold on extracted parasitics after routing, would remove it. Neither was run.
- ``hold_margin`` (10 ps): about 22% of the PHY and fabric delay and the four register-to-register
  buffers. ``ring_hold_extra`` (30 ps): the ring's 112 buffers.
- The port budgets: a minimum input delay above 0 ps on ``phy_rx_lane``, ``fab_tx_data``,
  ``fab_tx_valid`` and ``fab_rx_ready`` would come off every such pin's need. So would a
  reference at the partitions' registers instead of the top's.
- The SDC's hold uncertainty: 8 ps of every need.

What was not analysed
---------------------

- The view's check is taken as the view gives it. Its parts inside the partition (clock tree
  beyond the pin, fastest path to a register, register hold) are not split. Views with on-chip
  variation do not exist yet and were not read.
- The slack without buffers is to first order. No buffer was removed from a database, and no
  route was re-timed.
- FF and SS in ``func``, FF in ``shift``. TT was not run. Sign-off's three corner extractions are
  one file (equal md5), so SS and FF differ only in Liberty.
- The buffers' setup cost at SS beyond their delay, and why no hold path reaches the two
  ``u_err_log`` SI pins in ``shift``.
- Revision B's views (``d2d_chan_b``) were not read.
