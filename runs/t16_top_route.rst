T16: the top on R9 with M9 supply pins, spare cells and views with variation
=============================================================================

Commands: ``make signoff`` on commit 61025ae in the main build folder (R9's partition already
routed), whose steps built the views, the top (``top-final``, 3,052 s), revision B's ECO on R9
(``eco``, 4,152 s with its routing check), ``d2d_chan_b``'s sign-off (998 s) and revision B's top
(``top-b``, 738 s). Its ``top-eco`` step failed (604 s, below); the steps after it were run again one
by one from the same build folder with the ECO of commit 4ec99ec (``make signoff-step-top-eco``,
2,007 s, then the sign-offs of ``d2d_top`` and ``d2d_top_b``, both check sets and the hand-off, as
``scripts/signoff_all.sh`` orders them).

What the run shows
------------------

- Supply pins: ``VDD`` and ``VSS`` are block pins on the 79 M9 straps of each rail in the database,
  the DEF, the LEF (``USE POWER``, ``USE GROUND``, ``LAYER M9``) and the GDS (158 shapes on 90/251,
  one text each on 90/2); the integration guide's Power section has the table.
- Spare cells: 30 clusters, 420 cells with their ties (``t16_top_route/spares.txt``); the top's
  scan chains hold 2,684 flops, as in T15 (no spare flop among them).
- Hold buffers: hold repair inserted 19,291 (T15 16,083): the views' input hold checks now carry
  the partition's variation, 6.1 to 8.6 ps harder at FF on the ``clk_link`` inputs, as the project
  checks page foresaw.
- The clock distribution matched as in T15 (``t16_top_route/cts.txt``): 5 delay buffers on
  ``clk_link``'s top root, 4 on ``clk_ring``'s (T15: 3).

The top's ECO, first try (commit d6b7bbf)
-----------------------------------------

The ECO buffered, besides the 24 pins that sign-off read over the slew limit, every pin over 95% of
it on sign-off's FF extraction: 151 more pins, 106 new cells. Detailed placement then failed
(DPL-0036, 74 slew buffers unplaced; ``t16_top_route/eco_first_try.txt``). Commit 4ec99ec took the
95% buffers out again. The second try added one slew buffer (the error log's scan enable net,
``load_slew7076``), removed three hold buffers ahead of ``fab_rx_ready`` of P1, P3 and P4 for the
flat window, routed with 0 violations, and sign-off's routing check passed with no round of fixes
(``top-routing-clean``).

The flat window before the ECO
------------------------------

``flow/d2d_top/flat_window.tcl`` on the probe's extraction (``t16_top_route/flat_window_SS.tsv``,
``flat_window_FF.tsv``):

- ``fab_tx_valid``: setup at SS +2.9 ps (P1) to +13.5 ps (P2), hold at FF +29.1 to +40.0 ps. The
  partition mends its hold behind the fork (no top hold buffer is left on it) and its own setup
  into the skid gates rose from 30.9 ps (R8) to 40.2 ps (R9), yet the flat setup at P1 stays under
  the 10 ps band; where the remaining 37 ps go between the partition's budget and the flat layout
  was not traced.
- ``fab_rx_ready``: setup at SS -5.8 ps (P1) to +5.2 ps, hold at FF +110.8 to +123.3 ps. The
  partition's hold repair put two of the guard's hold buffers (``hold7775``, ``hold6045``) between
  the port and its input buffer, ahead of the fork, so they delay ``u_rx_check/out_read_q``'s setup
  path too; the top's three hold buffers that the ECO removed buy back about 17 ps each.

Clocks
------

- ``clk_ring``: the top's 2,682 registers lie at 435.6 to 501.8 ps at SS on the flow's extraction,
  spread by the error log's 32 gates: the means of their registers run from 440.7 ps
  (``gen_entry[0]``) to 499.2 ps (``gen_entry[22]``) (``t16_top_route/gate_means_extracted_SS.txt``,
  ``doc/gen/gate_means.tcl``), and the clock tree's estimate orders them alike (527.4 to 561.2 ps).
  Two attempts to balance the gates on T16's clock tree, on placement parasitics, were not kept: one
  level of the branch at a time moved no gate (their means lay within -22.7 to +10.9 ps of the
  clock's, under half a level); BUFx2 delay cells ahead of the early gates lighten the branch nets
  they leave, so the gates left on them come earlier (one pass with 19 cells: the delayed gates about 21 ps
  later, the others about 15 ps earlier), and rounds around the median swung between 447.3 to 491.1 ps and
  453.8 to 484.7 ps.
- ``clk_link`` at SS: partition pins 374.6 to 384.6 ps, the partition's tree 139.8 to 183.3 ps by its
  view, the top's registers 481.3 to 553.1 ps. Two variants of the partition's tree on R9's
  placement, at the tree's stage, ended no earlier than the flow's settings (254.1 ps): BUFx16f at
  the root and in the buffer list 257.3 ps, clusters of 40 registers within 40 um 258.4 ps.

Boundary trace
--------------

Where the flat window loses what the partition's own sign-off reads (commit c6171ab's
``scripts/boundary_trace.tcl`` and ``scripts/boundary_trace.py``, the same as ``make boundary-trace``
with the endpoints named below, on this run's four sign-off folders; table
``t16_top_route/boundary_trace.txt``, three of the reports ``t16_top_route/boundary_paths/``). Each
column is one path's terms in ps at SS, func; "partition" is the partition alone with
``constraints/d2d_chan.sdc`` (fabric inputs at the top's 440 ps budget plus 60 ps, counted from the
partition's own registers' mean), "flat" the block with both levels' netlists and extraction and
``constraints/d2d_top.sdc`` (counted from the block's mean register, reached through the spine). The
terms add up to the slack.

.. list-table:: Revision B, setup at SS
   :header-rows: 1

   * - Term
     - P1 ``fab_tx_valid`` to ``u_skid_gate0`` ENA, partition
     - the same, flat
     - P0 ``fab_rx_ready`` to ``u_rx_check/out_read_q``, partition
     - the same, flat
   * - reference arrival (late)
     - 223.6
     - 572.9
     - 223.6
     - 572.9
   * - port budget
     - 500.0
     - 440.0
     - 500.0
     - 440.0
   * - port driver, or the top's buffers and wire
     - 1.9
     - 24.4
     - 3.2
     - 22.6
   * - the top's hold buffers
     - 0
     - 18.6 (one)
     - 0
     - 41.0 (two)
   * - the partition's input buffer
     - 49.0
     - 50.8
     - 60.2
     - 60.2
   * - the partition's hold buffers
     - 0
     - 0
     - 86.7
     - 87.8
   * - logic
     - 88.5
     - 88.5
     - 121.5
     - 121.5
   * - capture clock arrival (early)
     - 80.6
     - 376.7
     - 195.9
     - 501.9
   * - uncertainty, library setup
     - -27.0, -48.8
     - -27.0, -48.8
     - -27.0, -22.2
     - -27.0, -22.2
   * - slack
     - 30.5
     - -5.6
     - 40.2
     - -4.5

Revision A's same paths read 37.8 and 48.2 ps in the partition and 2.1 and 3.7 ps flat: revision
B's ECO, which routes the whole partition again on revision A's guides, took 7.3 and 8.0 ps in the
input buffer and the logic (doc/eco.rst, Untouched nets).

Where the 36 and 45 ps go between the partition and the flat layout (revision B):

- The reference against the capture clock: 53.2 ps (skid gate) and 43.3 ps (``out_read_q``) more in
  the flat layout. The partition's SDC counts its budget from its own registers' mean, 143.0 ps after
  the skid gate's clock; the flat check counts it from the block's mean register
  (``gen_chan[5]``'s ``skid0_q[26]``, reached through P5's tap), 196.2 ps after P1's gate. No
  pessimism removal applies between a port's reference and a register's clock, so the 5% derates act
  on the whole spine in both directions (about 35 ps over the 380 ps to the partitions' pins), and
  P5's tap reaches its pin later than P0's and P1's.
- The port budget: the partition's 60 ps more (30 ps for the top's buffer and wire, 30 ps for the
  clock's arrival) pays back part of that.
- The top's buffers and wire: 41.1 and 60.4 ps in place of 1.9 and 3.2 ps, of which 18.6 ps and
  41.0 ps are the top's hold buffers ahead of the pin. The top's hold repair put them there on its
  estimates; the flat layout held P0's ``fab_rx_ready`` at +39.2 ps at FF with them, about +19.5 ps
  without.
- The partition's input buffer and hold buffers: 1.8 and 1.1 ps more with the top's input slew.
- On ``fab_rx_ready`` the partition itself carries 86.7 ps of hold buffers on the setup path: two
  (``hold7775``, ``hold6045``, 40 ps) ahead of the input buffer and one (``hold6046``, 41 ps)
  behind it, since every endpoint of that input needs hold (``control_hold_guard``, 40 ps); its
  partition setup still reads 40.2 ps.

So the skid gate's miss is the gate's clock, which arrives 143 ps before the partition's mean
register (80.6 against 223.6 ps in the partition alone), on top of the reference term that every
boundary path pays; and ``out_read_q``'s miss is the top's two hold
buffers on top of that term. The build after this run takes the first out of the RTL (the skid
clock gates' enables from registered state alone, design review row R5-1) and the second out in the
top's ECO, which now keeps 12 ps of flat setup on the worse of both revisions' windows and removes
the top's hold buffers ahead of a partition pin while flat hold at FF keeps 12 ps and the top's own
hold 4 ps (``flow/d2d_top/eco.tcl``).

Sign-off, checks and hand-off
-----------------------------

- ``signoff run signoff/d2d_top.toml --record -j 5`` (2,934 s): SIGNOFF PASS, 29 checks, ``lock``
  compared, LVS with the supply pins; setup +13.8 ps at SS (``fab_tx_valid[1]`` into P1), hold
  +6.2 ps at FF; slew at FF 312.5 ps on ``wire7067/A``, 305.4 ps at SS on ``wire7008/A``.
- ``signoff run signoff/d2d_top_b.toml --record -j 5`` (2,936 s): SIGNOFF PASS, 30 checks; setup
  +6.5 ps, hold +6.2 ps, the same slews.
- ``make checks`` (2,050 s): CHECKS FAIL on ``check-guard-bands`` alone (``t16_top_route/checks.txt``).
  Flat timing passes at SS and FF in both modes: boundary setup +2.1 ps at SS and hold +28.9 ps at
  FF in ``func``; ``clk_link`` insertion 548.7 to 592.1 ps at SS (skew 43.4 ps), ``clk_ring`` skew
  78.4 ps at SS and 88.2 ps at FF. Seven bands missed: the top's slew (95.4% at SS, 97.7% at FF, in
  both modes), flat setup +2.1 ps, insertion 592.1 ps, ``clk_ring`` skew 88.2 ps at FF. Scan flush
  at both levels, four-state simulation, the IR sum and the floorplan figures pass.
- ``make checks-b`` (2,060 s): CHECKS FAIL on ``check-flat-timing`` and ``check-guard-bands``
  (``t16_top_route/checks_b.txt``): revision B's flat setup at SS in ``func`` misses by 5.6 ps at
  P1's skid clock gate ``u_skid_gate0`` (``fab_tx_valid``) and by 4.5 ps into P0's
  ``u_rx_check/out_read_q`` (``fab_rx_ready``), six endpoints in all
  (``t16_top_route/flat_b_setup_misses.txt``); revision A's same endpoints keep +2.1 to +8.9 ps
  (``t16_top_route/flat_setup_worst.txt``).
- ``make handoff`` (350 s): every folder written, each signed off. The top's LEF gives ``VDD`` and
  ``VSS`` with ``USE POWER`` and ``USE GROUND``, its Liberty views give them as ``pg_pin`` groups,
  and the pin check and OpenSTA's read-back of every view pass (``t16_top_route/handoff.txt``).

The flat window is this build's limit miss: the top's sign-off reads the partitions on their views
and passes, the flat layout of revision B does not. Where the 38 ps between the partition's own
setup into the skid gate (+40.2 ps in R9) and the flat setup (+2.1 ps) go was not traced.
