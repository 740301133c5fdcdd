R10: a hold margin for the partition's PHY and fabric data inputs (attempt, not kept)
=====================================================================================

Question: R9 meets the hold band (+2 ps at sign-off) by 0.6 ps on ``phy_rx_lane[64]`` into
``u_lane_restore/raw_q[64]``, a path that lost 8.6 ps from the global route's estimate to the
flow's extraction. Does a larger hold margin for the PHY and fabric data inputs alone close that
gap?

Command: the partition's stage scripts of commit 1819f44 from a copy of the flow, with one change
in ``global_route.tcl``: for its hold repair alone, ``phy_rx_lane*`` and ``fab_tx_data*`` get a
minimum input delay 6 ps below the SDC's 0 (``port_hold_extra``), set back after it. Run on a copy
of R9's ``5_1_cts.odb`` (``CHAN_BUILD=build/r10``, eight threads): global route, detailed route,
fill, final, fix.

Outcome
-------

- Global route: 59,537 cells (R9 59,241: 296 more hold buffers); detailed route 0 violations.
- The flow's extraction before the fix stage (``r10_chan_hold/final_slack.txt``): setup +10.2 ps
  at SS, hold +4.7 ps at FF (R9 before its fix stage: +14.2 ps and +1.4 ps).
- The fix stage stopped: 24 pins over the slew limit at FF, the worst ``u_tx_build/_5941_/B`` at
  333.7 ps against 320 ps (``r10_chan_hold/fix_electrical.txt``), which it cannot mend without
  routing. R9's sign-off read that pin at 293.0 ps in revision B and its worst at 299.5 ps.

Diagnosis: the pins over the limit are inputs of ``u_tx_build``'s skid multiplexer, on nets that
each drive several dozen pins. Repair at global route leaves them at most 240 ps on its estimate
(25% under the limit), and extraction read them at up to 333.7 ps, so a small change elsewhere (296 hold buffers on the fabric inputs beside them) moves them across the limit.
R9's 93.6% is therefore not a margin that a rebuild keeps. The next attempt goes at that cause: a
fanout limit in the partition's repair, so that no net drives dozens of pins, and the hold margin
after it.

The change was not committed; R9 stays the partition of record.
