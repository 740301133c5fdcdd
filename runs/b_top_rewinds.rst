B, top rewinds: every transmitter rewind checked against its cause
==================================================================

Commands, on commit 988405a (``tb/d2d_top_tb.sv``; ``rtl/`` and ``eco/`` unchanged since c26595d), 3 jobs each:
``signoff run signoff/d2d_top.toml --only design,bench --out build/h_bench/top_bench``, the same for
``signoff/d2d_top_b.toml`` (``--out build/h_bench/top_b_bench``; revision B's RTL in ``build/rev_b/rtl``, which
existed and equals ``rtl/`` patched with ``eco/rev_b.patch``, ``diff -r``), then
``signoff run signoff/d2d_top.toml --only mutants --out build/h_bench/top_mutants`` and the same for
``d2d_top_b`` (``--out build/h_bench/top_b_mutants``), one after the other.

Bad inputs: Verilator 5.046 builds of the bench (``--binary --timing --x-initial unique --x-assign unique
-DFUNCTIONAL``) on copies of the RTL under ``build/h_bench`` with one change each behind a plusarg
(``b_top_rewinds/bad_inputs.diff``), each of the 12 runs with ``+verilator+seed+1 +period_ns=0.8888``, with this
bench and with the bench as committed in cfc2cc0.

Outcome: design and bench pass at both revisions (16 of 16 items, the 12 runs among them); ``rtl_simulation_s``
is 26.6 s at ``d2d_top`` and 27.1 s at ``d2d_top_b`` (signoff's bar: 40 s). Mutants: 50 caught, 2 proved
equivalent, none surviving, at each revision (698 s and 724 s), as in the record B, top survivors. Every new check
fails on its bad input (``b_top_rewinds/bad_inputs.txt``).

Tool lines
----------

::

  PASS  design       14 of 14 items passed, 15 s
  PASS  bench        16 of 16 items passed, 84 s
  figures: bench_goodput_permille=1000 bench_tx_latency_cycles=6 bench_rx_latency_cycles=4 bench_nak_replay_cycles=11
  PASS  mutants      2 of 2 items passed, 698 s
  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The last two lines are from ``report.json``. ``d2d_top_b``'s lines are the same but for 14 s, 82 s and 724 s. ``b_top_rewinds/mutants.txt`` holds
the verdict lines of both ``mutants.csv`` files; ``b_top_rewinds/rewinds.txt`` the bench's count lines of every
run at both revisions.

Diagnosis
---------

The record B, top survivors (Weaknesses left) names three weaknesses: rewinds were checked only in ``ackskip``'s
second phase, timeout and training rewinds nowhere, and ``ackskip`` counted no duplicates. Bad inputs for them pass the bench of
cfc2cc0 in most runs: a replay timer at half of ``REPLAY_TIMEOUT`` fails only ``spare``, a timer that replay starts
do not restart only ``peer_reset``, a NAK that rewinds to its seq - 1 only ``ackskip``
(``b_top_rewinds/bad_inputs.txt``).

Fix that followed
-----------------

All in the bench (commit 988405a); the RTL is unchanged.

- A monitor at the pins, in every run, keeps W from the DATA flits on ``phy_tx_lane`` and U from the ack and NAK
  fields on ``phy_rx_lane``, each read through the peer's maps. A DATA flit whose seq is not ahead of the one
  before it is a rewind, and it needs a cause (specification, Go-back-N: transmitter): a valid NAK of that seq
  that reached ``phy_rx_lane`` at most 12 cycles before (the NAK to replay limit, Pipeline and latency), once per
  NAK; the replay timer, to U, at least ``REPLAY_TIMEOUT`` cycles after the last change of U or valid NAK and at
  least ``REPLAY_TIMEOUT`` - 4 after the rewind before; or the return from a training, to U. Acknowledgements of
  the last 12 cycles may reach the timer after it fired and are left out. A START or reset clears the state (Link
  start). ``ackskip``'s second phase keeps its rule that every rewind there answers a NAK.
- After a training with flits outstanding (U != W on the pins) the first rewind must go to U within 12 cycles of
  the first flit in RUN and after 3 new flits at most, the two skid entries and the numbering register
  (Training and map change; Pipeline and latency).
- Payloads delivered twice on ``fab_rx_data`` or at the peer's fabric are counted in every run and must be none
  (Go-back-N: receiver; Link start).
- ``ackskip`` first holds the peer's acknowledgements with ``ack_skip_en`` = 0 until the second timer replay is
  ten flits in, and requires two timer rewinds and no other; then the old phase with ``ack_skip_en`` = 1, one
  timer rewind and no other. It counts the replayed flits that U had passed on ``phy_rx_lane`` when they left:
  27 a channel with the bit clear at both revisions, 30 with it set at revision A, 7 at revision B. Revision B
  must send fewer with the bit set and 12 at most, the flits read before the acknowledgement reached the read
  pointer (Go-back-N: transmitter, revision B's rule).

The timer rewinds of ``ackskip`` leave the pins 38 cycles apart with ``REPLAY_TIMEOUT`` at 40: the counter fires
41 cycles after a replay start, and the first replay waited 3 cycles for accepted payloads. The bench allows 36.

Bad inputs
----------

One line of each new check on its bad input, with this bench; ``b_top_rewinds/bad_inputs.txt`` lists every
failing run, with this bench and with that of cfc2cc0, and ``b_top_rewinds/bad_inputs.diff`` the changes::

  +m_nak_seq, a NAK rewinds to its seq - 1 (workload):
  MISMATCH 1417000: channel 0 sent DATA seq 13 after seq 27 (W 28, U 14): no NAK of it within 12 cycles; U 12 cycles ago was 14, the last progress 12 cycles ago, the last rewind 1506 cycles ago, REPLAY_TIMEOUT 256
  +m_wrong_seq, timer and training rewinds go to U - 1 (autorepair):
  MISMATCH 1982000: channel 3 sent DATA seq 66 after seq 69 (W 70, U 67): no NAK of it within 12 cycles; U 12 cycles ago was 67, the last progress 193 cycles ago, the last rewind 2142 cycles ago, REPLAY_TIMEOUT 256, a training left U at 67
  +m_early, the timer fires at half of REPLAY_TIMEOUT (ackskip):
  MISMATCH 2990000: channel 0 sent DATA seq 0 after seq 17 (W 23, U 0): no NAK of it within 12 cycles; U 12 cycles ago was 0, the last progress 3278 cycles ago, the last rewind 18 cycles ago, REPLAY_TIMEOUT 40
  +m_ack_progress, acknowledgements do not restart the timer (stalls):
  MISMATCH 484000: channel 1 sent DATA seq 52 after seq 65 (W 66, U 63): no NAK of it within 12 cycles; U 12 cycles ago was 51, the last progress 13 cycles ago, the last rewind 456 cycles ago, REPLAY_TIMEOUT 256
  +m_no_restart, a replay start does not restart the timer (ackskip):
  MISMATCH 2993000: channel 0 sent DATA seq 0 after seq 0 (W 43, U 0): no NAK of it within 12 cycles; U 12 cycles ago was 0, the last progress 3281 cycles ago, the last rewind 1 cycles ago, REPLAY_TIMEOUT 40
  MISMATCH 3215000: channel 0 with acknowledgements held and REPLAY_TIMEOUT 40 went back 1 times on timeouts, 0 for a NAK, 0 after a training and 61 without a cause; expected 2 or more timeouts alone
  +m_no_train_replay, no replay on the return from a training (spare):
  MISMATCH 2663000: channel 1: no replay from U 112 within 3 cycles of its return to RUN from a training, after 4 new flits (W 127)
  +m_dup_deliver, the receiver delivers a duplicate (peer_reset):
  MISMATCH 8768000: channel 0: fab_rx_data delivered payload 4778 again, after payload 4778
  MISMATCH 12040000: channel 0: 1 payloads delivered twice on fab_rx_data and 0 at the peer
  +m_dup_number, one payload numbered twice (workload):
  MISMATCH 347000: channel 0:    the peer delivered payload 100 again, after payload 100
  +m_no_skip, revision B never skips (ackskip):
  MISMATCH 5016000: channel 0 revision B sent 30 acknowledged flits again with ack_skip_en = 1 and 27 with 0, expected fewer and 12 at most

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cfc2cc0 (record B, top survivors)
     - 988405a
   * - cycles simulated over the 12 runs
     - 164,212
     - 164,820 (``ackskip`` 9,371 to 9,979)
   * - ``rtl_simulation_s``, ``d2d_top`` / ``d2d_top_b``
     - 27.1 s / 25.4 s
     - 26.6 s / 27.1 s
   * - rewinds checked against a cause, 12 runs, each revision
     - 24 (``ackskip``'s second phase)
     - 352: 291 for a NAK, 26 after a training, 35 on a timeout; none without a cause
   * - payloads delivered twice, ``fab_rx`` / peer
     - not counted
     - 0 / 0
   * - mutants caught, ``d2d_top`` / ``d2d_top_b``
     - 50 / 50, 2 equivalent each, none surviving
     - 50 / 50, 2 equivalent each, none surviving

The machine's load average was 12 to 14 during these runs. On the same load, the 12 runs of revision A one after
the other (own Verilator build, ``-O1``, twice each, alternating) took 34.6 s and 34.3 s of CPU with the bench of
cfc2cc0, and 34.4 s and 35.3 s with this one.

Still not checked
-----------------

- The timer's bounds at the pins are loose by the pipeline: a timer that fires up to about 12 cycles early, or a
  replay start that comes up to 4 cycles too close to the one before, passes.
- The monitor does not require a rewind for every valid NAK; the channel environment checks only the latest
  NAK's replay within 12 cycles.
- A timer rewind is allowed whenever the timer could have fired; no run checks that the timer fires when it must
  (only ``ackskip`` expects its timeouts).
- Payloads delivered twice on ``fab_rx_data`` arise only where the peer replays flits that the block already
  has: the duplicate delivery of the bad input fails ``peer_reset`` and ``hardfail`` alone.
- Forward jumps inside a replay stay with the channel environment's replay check; the monitor judges only steps
  back.
- The message of a duplicate at the peer's fabric pads "the peer" with three spaces (a string of the width of
  "fab_rx_data").
- The spacing of two timer rewinds is seen only in ``ackskip``, at ``REPLAY_TIMEOUT`` 40; every other run keeps
  256.
