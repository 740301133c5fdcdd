R9: the partition with spare cells and release 1.1's guard bands
================================================================

Commands: ``make route-chan`` (eight threads) on the working tree of commit 1819f44 (spare cells of
4bdba07, the hold guard on ``fab_tx_valid`` and ``fab_rx_ready`` and the second slew repair at
global route), from synthesis, in the main build folder; then ``make signoff``, whose first steps
are the routing check (``signoff run signoff/d2d_chan.toml --only routing``, passed, 285 s for the
step) and ``signoff run signoff/d2d_chan.toml --record -j 5`` (1,242 s), in a checkout beside the
locked limits, so ``lock`` compared.

Outcome
-------

SIGNOFF PASS, 28 checks, ``lock`` compared and passed. Every guard band of the partition's own
sign-off is met (scripts/guard_bands.toml):

.. list-table::
   :header-rows: 1

   * - Figure
     - Guard band
     - R9
     - Release 1.0 (R8)
   * - setup, worst of SS, TT, FF, both modes
     - +5 ps
     - +14.2 ps (``u_reset_link/u_second`` to ``u_bond_mon/g_bond[24].u_gen/state_q[5]``)
     - +30.0 ps
   * - hold
     - +2 ps
     - +2.6 ps at FF (``phy_rx_lane[64]`` to ``u_lane_restore/raw_q[64]``)
     - +1.3 ps (``fab_rx_ready`` to ``u_rx_check/out_count_q[1]``)
   * - slew, worst corner
     - 95% of 320 ps
     - 299.5 ps at FF, 93.6% (``u_bond_mon/_42668_/A``)
     - 306.9 ps, 95.9%
   * - capacitance, worst corner
     - 95% of 23.04 fF
     - 15.74 fF at FF, 68.3%
     - 16.09 fF, 69.8%
   * - routing
     - clean
     - pass (0 violations)
     - pass

Other figures from the flow's reports and sign-off:

- Cells: 55,349 placed with 576 spare cells and 96 tie cells (48 clusters, doc/spares.rst), 59,241
  routed (R8: 54,678 and 58,295). Band utilization at placement 49.6%, 41.5%, 46.6% (R8: 48.9%,
  40.2%, 45.3%).
- Global route 470,843 um (R8 470,416 um); detailed route 0 violations, 2,208 s, 19.37 GB on a
  machine shared with other runs; sign-off's wire length 378,080 um; power 70.86 mW.
- The replay loop keeps 148.3 ps after extraction (revision A needs 120 ps).
- ``clk_link`` in the partition at SS: 174.2 to 238.7 ps, 64.5 ps of skew (R8: 174.8 to 234.0 ps).
- The fix stage swapped three buffers and left one endpoint under its 5 ps hold target:
  ``phy_rx_lane[64]`` at 1.4 ps in the flow's extraction, 2.6 ps in sign-off's.

Excerpts: ``r9_chan_route/final_slack.txt`` (the flow's worst endpoint per group),
``fix.txt``, ``clock_tree.txt``, ``macro_congestion.txt``; pictures ``6_3_final.png`` and
``5_2_congestion.png`` (no gcell over 100%).

Tried before this run
---------------------

The first attempt at the flat window of ``fab_tx_valid`` went at the skid clock gates' place in the
tree: each of the four clock gates (256 registers each) was copied so that each copy drives 32, or
16, registers near it (a stage in ``flow/d2d_chan/cts.tcl``, not kept). On R8's placement, at
global route, the copies' clock pins came at 148 to 171 ps at SS against 105.7 ps for the one gate,
but the enable's fan-out to the copies took the gain back: the worst copy of ``u_skid_gate1`` kept
33.1 ps (32 registers a copy) and 26.4 ps (16) of setup against 30.9 ps. The run kept the gates and
mends the two control inputs' hold inside the partition instead (``control_hold_guard`` in
``constraints/d2d_chan.sdc``), so that the top puts no hold buffer ahead of their fork.

A hold margin of 15 ps at global route (in place of 10 ps) added 2,016 buffers at that stage on R8's
placement and was not kept.

Open after this run
-------------------

- The hold band is met by 0.6 ps. The worst path is a PHY input, which lost 8.6 ps from the global
  route's estimate to the flow's extraction. A margin for the PHY and fabric data inputs alone
  (their minimum input delay 6 ps below the SDC's for the repair at global route, tried on R9's
  clock tree: 296 more cells) is the next change.
- Setup fell from +30.0 ps to +14.2 ps, on a path from the link reset synchronizer into the bond
  monitor; why it moved was not traced. The band is met.
- Revision B's ECO, the top and the flat checks on R9 follow in the same ``make signoff``.
