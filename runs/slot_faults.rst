Functional faults: PRBS slots and the RETRAIN event
===================================================

Two faults at the block's ports and registers, in every channel and at both revisions, on the RTL of
60ad8e7 (unchanged through 0ad478a). Both are mended in the RTL at their cause (commit 29a8d4b), each
has a bench test that fails on the RTL of 0ad478a and passes on the mended RTL, and revision B's
patch was rebased onto the mended RTL's synthesis (commit 4b3db54). The layout of the mended RTL is
runs R14 and T21 (`r14_t21_route.rst <r14_t21_route.rst>`__).

Fault 8: the other end's PRBS slots at its entry into START
----------------------------------------------------------

Rule: Link states took every CRC-good flit in RUN (its ack unless it is a START), and a change of
the steer maps replaced the two flits then in the transmit pipeline with PRBS on every bond. Every
entry into START sets the maps to 18, so an end that enters START from repaired maps (by link down)
sent two PRBS slots to an end still in RUN, read there through the repaired restore maps. The
generators run in step from fixed seeds, so the 127 patterns are fixed: under maps 17 in group 2 and
13 in group 4, one pattern reads as a CRC-good IDLE with seq 107 and ack 9 (the reference model finds
it). An end in RUN took that ack, released unacknowledged flits, and its restart then counted fewer
dropped flits than the other end had lost.

Mend (``d2d_lane_steer.v``): the two slots after a change of the steer maps, the reset, and the two
slots after the reset are void slots. Every bond that carries a lane under the new maps carries 0, and
each group's unused bond its PRBS, so the spare stays tested. Only the PRBS phase of a training puts
PRBS on the lanes, and that phase meets the other end in TRAIN_R, which the earlier mend (fault 3)
already covers. Lane steering registers ``tx_map`` and knows a change from it; transmit build is
unchanged. At an entry into START the new maps are 18: a group restored with a map below 18 reads its
lane 17 from bond 18 and its other lanes from bonds at 0, a group restored with 18 to 31 reads 0 on
every lane. A void slot therefore reads as one of 256 x 127 flits, and the reference model's
self-check reads them all: none passes the CRC, nor under 40 random map sets. The same reads of PRBS
on every bond find the alias above, so the check can fail. The specification's Link states, Lanes,
groups and steering, and Clocks, resets and modes say so; the integration guide's reset table too.

The mend is made at the sending end, in what the slots carry. An end in RUN still takes every
CRC-good flit, so it relies on the other end sending void slots as the specification now requires.

Test ``void_slots`` (partition bench). The peer's two repairs give the base die's transmit direction
maps 17 in group 2 and 13 in group 4. The peer's flits to the base die are then corrupted until the
base die's link down (``LINKDOWN_CYCLES`` 200). A first round under maps of 18 measures the cycles
from the first corrupted flit to the first slot after the entry (208). The bench reads the phase of
the base die's generators from its unused bonds. It then starts the corruption so that the first
slot falls at the alias's phase (103), with the peer's ``U`` 30 before ack 9 and 60 flits sent that
the base die never receives. Both slots must read CRC-bad under the peer's maps, and the peer's
restart must count the 60.

Fault 9: the RETRAIN event's values
-----------------------------------

Rule: interface specification, Events: RETRAIN carries the awaited sequence number and the NAKs
sent. ``d2d_rx_check.v`` registered ``retrain_q`` from the NAK count, but passed ``expected_q`` and
``nak_count_q`` to link control one cycle later, after a delivery in between had advanced ``E`` and
cleared the count. Mend: both values are registered in the cycle that raises the request. The
interface specification (Events) and the specification (Go-back-N receiver) say which values the event
carries.

Test ``retrain_edge`` (partition bench). ``RETRAIN_NAKS`` 8; in each of 36 rounds the peer sends one
DATA flit and corrupts its first 8 copies (the flit and the replays that the base die's NAKs ask
for), with ``NAK_INTERVAL`` from 4 to 39, so that the replays move against the NAKs. Every RETRAIN
must read the flit's ``E`` and 8 NAKs. The bench measures, per round, how many cycles before the
training's first TRAIN_REQ the flit reached ``fab_rx``. The test requires one round in which that
lead is 3 cycles (a delivery in the cycle after the eighth counted NAK). The value 3 was read from the
round that failed on the RTL before the mend.

Runs
----

Bench built with Verilator as ``scripts/fault_tests.sh`` builds it, on the RTL of 0ad478a and of
29a8d4b, bench of 94acbb4:

- ``void_slots`` before: ``slot 1 after the base die's entry into START reads as a CRC-good flit under
  the peer's maps: kind 0 seq 107 ack 9`` and ``the peer's restart counted 30 dropped flits; 60 of its
  payloads never reached fab_rx``; after: BENCH PASS (``the first slot 208 cycles after the corruption
  began, at phase 103; the peer counted 60 dropped, 60 lost``).
- ``retrain_edge`` before: ``round 4: RETRAIN with detail 005 and data 0, the NAKs were for E 4 and 8
  were counted``; after: BENCH PASS, 36 RETRAIN events, one round with the delivery in the cycle
  after the eighth NAK (round 4, ``NAK_INTERVAL`` 8).
- On the RTL before the mends every run also fails the monitor's check of the pins in reset (the
  void slot), a rule of the mend; ``scripts/fault_tests.sh`` therefore counts a failure before a mend
  only with the fault's own mismatch in the log.

``scripts/fault_tests.sh`` at 831a247 (its bench; AFTER = 831a247, whose RTL is 29a8d4b's) ran
the ten tests of all nine faults, each against its own commit before the mend: FAULT TESTS PASS, every
verdict ``ok`` (``slot_faults/summary.txt``; the mismatches before the mends of faults 8 and 9 in
``slot_faults/before.txt``). The first run at 94acbb4 was stopped when the monitor changed (below).

The partition's bench, coverage and mutants at 831a247 (``signoff run signoff/d2d_chan.toml --only
lock,design,bench,coverage,mutants``, and the same for ``d2d_top``): all passed at both levels. An
earlier run at 94acbb4 failed the design check (14 bench runs, 12 allowed), and its mutants check
passed with one survivor, mutant 94: generator 114 not reset. The void slots leave only bond 18 of
each group showing the seeds in reset, so the reset check no longer saw it. The monitor now checks
that the generators run in step whenever every bond carries PRBS; at 831a247 no mutant survives, and
mutant 94 is caught by the run ``hardfail`` on that check (``build/signoff/pre_chan/mutants/mutants.csv``
of that run: 50 caught, 1 equivalent). The two new tests were folded into existing runs
(``errors+retrain_edge``, ``ackskip+restart_store+void_slots``).

Revision B's patch on the mended RTL
------------------------------------

Any change of the partition's RTL moved d2d_retry's and d2d_ring_seg's synthesis, though neither
module changed. Four trial syntheses each left ``make eco-find-nets`` with four to seven inputs of
the patch that had no net. The trials changed transmit build and receive check (after d2d_retry in
the synthesis' order), receive check alone, or lane steering. The mended RTL's synthesis (the lane
steering variant) differs in four inputs and in accept_hold's gate:

- bit 1 of ``next_q - 1`` has no net: the patch forms it from ``next_q``;
- bit 6 and ``ack_valid`` exist only in negative polarity: the patch takes them so, and its ack-skip
  gates are NOR2, NOR3, OR3, OR2 and an OAI21 where they were AND2, AND3, NAND3, NAND2 and an AO21,
  each still one gate from ``ack_valid``;
- revision A's accept_hold is an OR3 of its replay_d and the two terms of ``outstanding >= 62``;
  ``eco/rev_b_find_nets.py`` now finds and proves that shape (replay_d on all three of the patch's
  replay inputs, the two window terms on two new inputs), and the patch's AO322 takes the OR3's place.

``make eco-find-nets``: the table of ``eco/rev_b.tcl`` equals the script's (13 SAT proofs).
``make eco-patch-equiv``: EQUIV PASS, the mapped patch proven equal to revision B at all 21 outputs,
and the same check fails with ``u_keep`` changed from OR3 to NOR3. The mapped patch has 130 cells, as
before. R13's patch and script stay in ``eco/r13/`` and run at 0ad478a.
