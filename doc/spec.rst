Edisto-D2D specification
========================

Edisto-D2D is the vertical-link retry and bond-repair controller on the base die of a stacked
inference accelerator. It moves 256-bit flits between the base die's fabric and the compute die
over hybrid bonds, numbers and checks every flit, replays lost flits with Go-back-N, and steers
around bad bonds with one spare bond in every group of 19.

The block (``d2d_top``) holds ``NUM_CH`` copies of one hardened channel partition (``d2d_chan``)
and a small amount of shared logic: the register ring's node, the repair manager and the error
log. ``NUM_CH`` is 6. Ports, registers and ring frames are in the interface specification
(Edisto-D2D interface, all sections). This document gives the behaviour behind them, and the
targets, floorplan, clocking, power and margins of the implementation.

Data flow
---------

Each channel carries one flit per ``clk_link`` cycle in each direction.

Transmit: the fabric hands a 256-bit payload over ``fab_tx_*``. The transmit builder numbers it,
writes the payload into the replay buffer, adds the header and the CRC-16, and the lane steering
spreads the 288 flit bits over 152 bonds (304 bits a cycle) on ``phy_tx_lane``.

Receive: the lane restore collects 288 bits from the 304 on ``phy_rx_lane``, the receive checker
verifies the CRC and the sequence number, passes acknowledgements and NAKs to the retry control,
and delivers accepted payloads on ``fab_rx_*``.

A flit lost on the way is NAKed by the receiving end and replayed by the sending end from its
replay buffer, which holds the last 64 flits sent.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk_link``
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - everything but the ring stops
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - ring stops, ring-side register holding, error-log time stamp

The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer
(``d2d_sync``), either on a single-bit level, on each bit of a Gray count of which one bit changes
at a time (the top's link clock monitor, Top units), or on the request and acknowledge of a
four-phase handshake that carries a multi-bit value held stable for its whole duration.

``rst_n`` is active low and asynchronous. Each level synchronizes it into each clock domain
with a ``d2d_reset_sync`` (two ``DFFASRHQNx1`` flops, asynchronous assertion, release two edges
after ``rst_n`` rises). At the top, the ``clk_link`` synchronizer resets only the link clock
monitor's count. All other flops reset synchronously from the synchronized reset. The
minimum ``rst_n`` low time is 40 ns (four ``clk_ring`` periods) with both clocks running. This
covers the ring domain's synchronizer and one complete clear of every handshake: both ends of a
handshake are in reset together, so no half-finished transfer survives.

While a domain's synchronized reset is asserted:

- ``fab_tx_ready`` and ``fab_rx_valid`` are low at once (they are gated by the synchronizer's
  output, which asserts asynchronously), so no fabric transfer is accepted or offered;
- ``ring_out_vld`` is low and incoming ring words are not accepted (they are dropped);
- every clock-gate enable is forced on, so gated registers see their reset;
- ``phy_tx_lane`` carries a void slot under maps of 18 (Link states), never a flit: each group's
  bond 18 carries its generator's reset state, and every other bond 0.

There is one reset pin, so the two domains always reset together. If ``clk_link`` is stopped
during reset, ``fab_tx_ready`` and ``fab_rx_valid`` still go low at once; the link-domain
registers are cleared on the first two ``clk_link`` edges after the clock restarts, while
``rst_n`` is low or during the two-edge release.

After reset the link is in the START state (see Link start). The first ring access may be sent
in the first ``clk_ring`` cycle after the ring domain's release; it is answered normally.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clock pins

Clock gates are ``ICGx1`` cells behind ``d2d_clock_gate``. Their test enable is ``test_mode``,
and their enable is the register group's load condition ORed with that domain's synchronized
reset.

Flit format
-----------

A flit is 288 bits, ``flit[287:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 255:0
     - payload
     - fabric data (DATA), control fields (CTRL), zero otherwise
   * - 257:256
     - kind
     - 0 IDLE, 1 DATA, 2 NAK, 3 CTRL
   * - 264:258
     - seq
     - DATA: sequence number. NAK: the awaited sequence number. IDLE: the sender's next
       sequence ``W``. CTRL: 0
   * - 271:265
     - ack
     - the sender's next awaited sequence number; never used from a START
   * - 287:272
     - crc
     - CRC-16 over bits 271:0

Sequence numbers are 7 bits and wrap at 128. Only DATA flits are numbered and replayed.

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of 0xFFFF, no
reflection and no final inversion. Bits are shifted in from ``flit[271]`` down to ``flit[0]``.
For a flit whose bits 271:0 are all zero the CRC is 0xA9B8. The receiver recomputes the CRC over bits 271:0 and compares
it with bits 287:272.

CTRL flits carry a control operation in the payload:

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
   * - 255:248
     - op: 1 START, 2 TRAIN_REQ, 3 MAP, 4 MAPPED, 5 RESUME
   * - 247:240
     - flags (START): bit 0 ``heard``, bit 3 ``reply``
   * - 239:232
     - attempt number (TRAIN_REQ, MAP, MAPPED, RESUME); start numbers (START): bits 1:0
       ``epoch``, bits 3:2 ``echo``
   * - 39:0
     - maps (MAP, MAPPED): group g at bits 5g+4:5g

All other payload bits of a CTRL flit are 0. CTRL flits are not numbered: they are never
replayed, and the state machines below repeat them until they are answered. A START carries no
attempt number, so its attempt byte holds the two-bit start numbers (Link start).

Lanes, groups and steering
--------------------------

Logical lane i (0 to 143) carries ``flit[2i+1:2i]``. Lanes form 8 groups of 18: group g holds
lanes 18g to 18g+17. Bond j (0 to 151) carries ``phy_*_lane[2j+1:2j]``; group g owns bonds 19g
to 19g+18.

Each group has a map ``m`` in 0 to 18: the index of the one bond in the group that carries no
lane. Lane p of the group (0 to 17) uses bond p if p < m, else bond p+1. After reset every map
is 18, so bond 19g+18 is the spare. A map value of 19 to 31 is never written; the steering treats
it as 18.

The unused bond of each group carries PRBS from its own generator (see Bond monitor), so the
spare is tested all the time. During the PRBS phase of a training every bond carries PRBS; in a
void slot (Link states) every other bond carries 0.

The transmit side's maps are ``tx_map[g]`` (steer) and the receive side's ``rx_map[g]``
(restore). The two ends of one direction must hold the same map for a group before DATA flows
in that direction; the training procedure ensures it.

Link states
-----------

Each end of the link runs one state machine (``d2d_link_ctrl``):

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Accepts from the fabric
   * - START
     - CTRL START
     - no
   * - RUN
     - DATA, IDLE, NAK; CTRL RESUME when asked
     - yes, while the window has room and no replay is pending
   * - TRAIN_R (restore end of a training)
     - CTRL TRAIN_REQ, MAP
     - no
   * - TRAIN_S (steer end of a training)
     - PRBS on every bond, then CTRL MAPPED
     - no

Each state takes only these CRC-good flits:

- START: START (Link start).
- RUN: every flit; its ``ack`` unless it is a START (Go-back-N).
- TRAIN_R: START, MAPPED(n) of its own attempt, and TRAIN_REQ with ``link_role`` = 1.
- TRAIN_S: START, TRAIN_REQ, MAP(n), RESUME(n), and DATA while it sends MAPPED(n), which ends
  the training and is not delivered.

Outside RUN the other end may send PRBS for a whole sampling window, and under some maps one of
its 127 patterns passes the CRC, so no ``ack``, NAK, DATA or IDLE is used there. The replay from
``U`` on the return to RUN recovers what was in flight.
Sequence state and the replay buffer are kept through TRAIN_R and TRAIN_S.

A change of the steer maps replaces the two flits then in the transmit pipeline with void slots,
and so does a reset, for the two slots after it and while it lasts: every bond that carries a lane
under the new maps carries 0, and each group's unused bond its PRBS. Only the PRBS phase of a
training puts PRBS on the lanes, and it meets the other end in TRAIN_R. An entry into START
changes the steer maps to 18 while the other end may still be in RUN, under the restore maps that
the last training left. Whatever those are, a group restored with a map below 18 reads its lane 17
from bond 18 and every other lane from a bond at 0, and a group restored with 18 reads every lane
at 0; so a void slot reads as one of 256 x 127 flits (the groups restored below 18, and the
generators' phase), and none of them passes the CRC (the reference model's self-check reads them
all). An end in RUN therefore takes nothing from the other end's void slots: no ``ack``, no
sequence state and no payload. PRBS on every bond there would not do: under maps 17 in group 2 and
13 in group 4, one of its patterns reads as a CRC-good IDLE with seq 107 and ack 9, which would
release unacknowledged flits that the restart must count.

Link start
~~~~~~~~~~

Every entry into START sets all eight maps of both directions to 18, clears the error flag and
all sequence state: next sequence ``W`` = 0, oldest unacknowledged ``U`` = 0, awaited ``E`` = 0.
A restarted end always has maps of 18, so this is the only state that both ends can reach
without exchanging a flit. Repairs made before a restart are redone by later trainings.

Each end keeps a two-bit start number ``e``, which is 0 after reset and adds one, modulo 4, on
every entry into START, the flag h, and the start number ``p`` last received from the other end.
In START an end sends CTRL START in every slot with ``heard`` = h, ``epoch`` = ``e`` and ``echo``
= ``p``. On a CRC-good START it sets h to 1 and ``p`` to the flit's ``epoch``; if that START has
``heard`` = 1 and ``echo`` = ``e``, the other end has heard this very start, and the end moves to
RUN. No other flit moves an end out of START, and every other flit is ignored there: DATA or IDLE
from before a restart would otherwise pair two different starts and lose payloads without a count.

An end in RUN, TRAIN_R or TRAIN_S answers a CRC-good START that has ``heard`` = 1, ``echo`` =
``e`` and ``reply`` = 0 with one START of its own (``heard`` = 1, ``echo`` = that flit's
``epoch``, ``reply`` = 1) in its next slot, in RUN the first that no accepted payload needs
(Pipeline and latency), since the other end is still in START and waits for
it. It ignores a START with ``heard`` = 1 that does not match, or that has ``reply`` = 1.

An end in RUN, TRAIN_R or TRAIN_S that receives a CRC-good START with ``heard`` = 0 knows that the
other end has restarted. It adds its unacknowledged flits (``W`` - ``U``, with the ``U`` held
before that flit) to the ``CNT_DROPPED`` counter, raises a LINK_RESTART event with that number,
and enters START with h = 1 and ``p`` set from that flit. The START's ``ack`` is not used: after a
reset it reads 0, which passes the window test whenever the window reaches past sequence 127, and
would release unacknowledged flits before the restart counts them. Because flits arrive in order,
every START with ``heard`` = 0 of the other end's current start arrives before the START that lets
this end into RUN, so a late copy never restarts the link. Payloads already in the receive skid
are still delivered. Payloads accepted from the fabric but not yet numbered are kept and sent
after the start. Those dropped flits are the only ones that the link can lose, and ``CNT_DROPPED``
counts them.

A link down in START adds one to ``e`` again and keeps ``p``, unless a CRC-good START arrives in
that cycle (interface specification, Where requests meet). In TRAIN_S a START reply replaces
one PRBS slot, which falls inside the other end's settling time.

Two bits let a START tell this start from the three before it. While one end is cut off, the
other end can enter START more than once, and the cut-off end's STARTs keep echoing the start
number it last heard, with ``heard`` = 1, until its own link down. Each entry of the other end
takes its own ``LINKDOWN_CYCLES`` without a CRC-good flit, so the cut-off end's link down comes
before a fourth entry as long as neither end's ``LINKDOWN_CYCLES`` is three or more times the
other's. With one bit, a second entry would already make the echoed number current again, and
one of those STARTs would end a start that the other end never heard.

Link down: if no CRC-good flit arrives for ``LINKDOWN_CYCLES`` cycles in RUN, TRAIN_S or START,
or a training of the restore end gives up (Training and map change), the end drops its
unacknowledged flits the same way, raises LINK_RESTART with the link-down flag, and enters START
with h = 0. This recovers from a restart of the other end when the maps disagree in either
direction, and from a training that the other end cannot follow.

Go-back-N: transmitter
~~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps ``W`` (next sequence to number), ``U`` (oldest unacknowledged) and ``R``
(replay read pointer), each 7 bits; ``raddr_in`` takes bits 5:0 of ``R``. Distances are taken
modulo 128. The window holds ``W`` - ``U`` flits, at
most 64, and the replay buffer address of sequence s is s mod 64.

- A payload accepted from the fabric is numbered ``W``, written to the replay buffer at ``W`` mod
  64 and sent as DATA; ``W`` increments. ``fab_tx_ready`` is low while the window holds 64
  flits, and, to leave room for the skid, from 62.
- An acknowledgement A from a CRC-good flit is valid when (A - ``U``) <= (``W`` - ``U``). Then
  ``U`` becomes A. Other values are ignored.
- A NAK with sequence s is valid when (s - ``U``) < (``W`` - ``U``). Then ``U`` becomes s (the
  NAK acknowledges everything before s) and a replay from s starts. An invalid NAK is ignored.
- Replay timer: while ``U`` differs from ``W``, a counter counts cycles without a change of
  ``U``. At ``REPLAY_TIMEOUT`` a replay from ``U`` starts. The counter also restarts whenever a
  replay starts.
- A replay stops new accepts, lets every payload already accepted be numbered, written and sent
  (in order, ahead of the replay), then reads and sends ``R`` = s, s+1, ... up to ``W`` - 1. The
  header and CRC of a replayed flit are rebuilt with the current ``ack``. New accepts resume
  when ``R`` reaches ``W``.
- A valid NAK during a replay restarts it from its own s.
- The first replay read is issued only after the last accepted payload has been written into
  the replay buffer, so that no read meets a write of the same address in one cycle.
- The received-acknowledgement check and the update of ``R`` take one cycle, registered only at
  the macros' ``raddr_in`` pins.
- When the link leaves TRAIN_S or TRAIN_R for RUN, a replay from ``U`` starts, since flits in
  flight when training began were lost.

Revision B adds one rule: when a valid acknowledgement moves ``U`` past ``R`` during a replay
(``U`` - ``R`` <= ``W`` - ``R`` and ``U`` != ``R``), ``R`` becomes ``U``, so acknowledged flits
are not sent again. It applies only while ``ack_skip_en`` is 1. In revision A, ``R`` only
advances by one per replayed flit.

Go-back-N: receiver
~~~~~~~~~~~~~~~~~~~

The receiver keeps ``E``, the awaited sequence number, and an error flag.

- A CRC-good DATA flit with seq = ``E`` is accepted if the output skid has room: it is
  delivered, ``E`` increments and the error flag clears. If the skid is full, it is treated as
  lost.
- A CRC-good DATA flit with seq in ``E`` - 64 to ``E`` - 1 is a duplicate and is discarded.
  Every flit sent carries ``E`` in its ``ack`` field, so this re-acknowledges it.
- A CRC-good IDLE flit with seq = ``E`` shows that nothing is missing and clears the error flag.
  One with any other seq shows a lost DATA flit and sets it.
- A CRC-good DATA flit with any other seq, a CRC-bad flit of any kind, and a flit lost to a full
  skid, set the error flag.
- When the error flag is set, a NAK with seq = ``E`` is sent, and again while the flag stays
  set, each repeat leaving the pins ``NAK_INTERVAL`` to ``NAK_INTERVAL`` + 3 cycles after the
  previous NAK (the repeat waits for a free transmit slot). ``NAK_INTERVAL`` must be at least one round
  trip; its reset value is 48 cycles, which covers PHY latencies of up to 8 cycles each way.
  A NAK, once due, leaves even if the flag clears before its slot, with seq = ``E`` as it is
  then; a flag set again while it waits is answered by the same NAK.
- NAK and CTRL flits never change ``E``.
- The error flag is set only in RUN, and it and the NAK count clear on every entry into RUN.
- In RUN, if ``RETRAIN_NAKS`` NAKs have been sent for the same ``E`` without it advancing, and at
  least one CRC-bad flit arrived in the interval before each of them, the end starts a training
  of its receive direction with no requested bond (hard-fail recovery). Losses to a full skid
  alone never start a training. A NAK without a CRC-bad flit in the interval before it is not
  counted and leaves the count as it is. The training's RETRAIN event carries that ``E`` and that
  count, even when the awaited flit is delivered in the cycle after the count is reached, as the
  training starts (interface specification, Events).

The output skid holds two payloads. ``fab_rx_valid`` shows the head; a payload leaves when
``fab_rx_ready`` is high. The skid has room when it holds fewer than two payloads at the start of
the cycle; a payload leaving in the same cycle does not make room.

Training and map change
~~~~~~~~~~~~~~~~~~~~~~~

A training changes the maps of one direction. The end that receives in that direction (the
restore end, state TRAIN_R) runs it; the end that sends (the steer end, TRAIN_S) follows its
numbered commands. Only the restore end has a time-out, so the two ends can never return to
different maps on their own.

It starts for one of two reasons:

- a repair request (``REPAIR_REQ`` register, written by the repair manager or by software)
  naming a group g and bond k: the new map of g is k;
- hard-fail recovery (``RETRAIN_NAKS``): the new maps come from the PRBS results.

Every attempt starts from the last confirmed maps: those in force when the training began,
which both ends agreed on. The restore end, for attempt n (an 8-bit count that increments for
every attempt):

1. Sends CTRL TRAIN_REQ(n) in every flit slot.
2. Waits ``TRAIN_WINDOW`` / 4 cycles for the steer end's PRBS to arrive and the checkers to lock,
   then records a sticky error bit per bond over ``TRAIN_WINDOW`` cycles. If more than two bonds
   in any group show errors, or no bond was error-free, the attempt failed.
3. Chooses the new maps from the last confirmed maps. With a request (g, k): map g becomes k if
   k is 0 to 18, the confirmed map of g is 18, and the other 18 bonds of g were error-free;
   otherwise the request is rejected. Without a request: each group
   with exactly one erroring bond, whose map is 18 or already names that bond, maps that bond;
   a group with no erroring bond keeps its map; any other group makes the attempt fail.
4. Sets its restore maps and sends CTRL MAP(n, maps) in every slot until it has received 16
   consecutive CRC-good CTRL MAPPED(n) flits through the new maps.
5. Enters RUN and sends one CTRL RESUME(n) as an answer in RUN (Pipeline and latency). In RUN it
   answers CRC-good MAPPED(n) flits with RESUME(n); MAPPED flits that arrive while a RESUME is
   pending share it.

An attempt that has not reached step 5 within ``TRAIN_WINDOW`` x 4 cycles of its start fails.
After a failed attempt the restore end starts attempt n+1 with the same reason. After
``TRAIN_ATTEMPTS`` (4) failed attempts it raises REPAIR_FAILED (reason 2) and takes the link down
(Link start), which returns both ends to maps of 18. The attempt count also steps after the last
failed attempt n, so it reads n + 1, REPAIR_FAILED carries n, and the next training starts at
n + 2. A rejected request raises REPAIR_FAILED (reason 1) in step 3 and goes on to step 4 with
the confirmed maps unchanged, so that both ends leave the training through the normal
confirmation. That event is the request's only one: the training raises no REPAIR_DONE when it
reaches RUN, and no second REPAIR_FAILED if its attempts run out, the link restarts or the
training is abandoned.

Every write of ``REPAIR_REQ`` with bit 15 set ends in exactly one REPAIR_DONE or REPAIR_FAILED.
A write that arrives while a training runs, in START, or in TRAIN_S, raises REPAIR_FAILED with
reason 3 (not accepted) at once. A training for a request that ends by a restart or a link
down, or that an end with ``link_role`` = 1 abandons, raises REPAIR_FAILED with reason 3.

The steer end:

- On a CRC-good TRAIN_REQ(n) whose n differs from its current attempt (or in RUN), enters TRAIN_S
  with attempt n and sends PRBS on every bond.
- On a CRC-good MAP(n, maps) with its current n, sets its steer maps and sends CTRL
  MAPPED(n, maps) through them in every slot.
- On RESUME(n), or on a CRC-good DATA flit while it sends MAPPED(n), enters RUN. That DATA flit
  is not delivered (Link states); if its seq was ``E``, the NAK that a later DATA flit draws in
  RUN has it sent again.

When the restore end reaches RUN after a training that was not a rejected request, it raises one
REPAIR_DONE for each group whose map changed, or one for group 0 if none changed. The steer end
raises the same events, with the direction bit set, when it reaches RUN. The bond monitor drops
its stored failed flit on every map change.

While one training runs, a TRAIN_REQ from the other end is handled by ``link_role``: the end
with ``LINK_CTRL.link_role`` = 0 (the base die, reset value) keeps its own training and ignores
the other's request; an end with ``link_role`` = 1 abandons its own attempt and follows. The
compute die's link layer must run with ``link_role`` = 1; two ends with the same role can both
wait for PRBS that never comes, until their attempts run out and the link goes down.

Link-side events wait in a four-entry queue in ``d2d_link_ctrl``. REPAIR_DONE and REPAIR_FAILED
are never dropped; a LINK_RESTART or RETRAIN that finds the queue full is dropped.

Bond monitor
------------

Every transmit bond has a PRBS7 generator (x^7 + x^6 + 1) that advances two bits a cycle. Bit
``x[n]`` = ``x[n-7]`` XOR ``x[n-6]``; the earlier of the two bits of a cycle goes on
``phy_tx_lane[2j]``. Bond j's generator resets to (j mod 127) + 1. Generators run in every cycle.

Every receive bond has a self-synchronizing PRBS7 checker: a received bit is an error if it
differs from the XOR of the received bits 7 and 6 places before it, or if the last seven bits
are all zero (so a bond stuck at 0 fails). A cycle with any error on a bond is one error.

Every receive bond has a 12-bit saturating error counter. In RUN it counts:

- on the unused bond of each group (map index), each cycle with a PRBS error;
- on bonds that carry lanes, the charges from flit comparisons below.

Charging rule. The receiver stores the raw 304 bond bits of the first CRC-bad flit after the
last accepted DATA flit whose ``kind`` and ``seq`` fields, as received, read DATA and ``E``; a
CRC-bad flit that reads otherwise adds one to ``CNT_UNCHARGED`` and is not stored, because it
may be a different flit from the replay. When the next CRC-good DATA flit with seq = ``E``
arrives, the two are XORed over the bits that carry ``flit[264:0]`` (payload, kind and seq) under the current receive
map; ack and CRC bits, and the unused bonds, are left out. If one or two bonds differ, each of
their counters adds one; otherwise ``CNT_UNCHARGED`` adds one. The stored flit is dropped after
the comparison, on any map change and on every entry into START.

When a counter reaches ``ERR_THRESHOLD`` it raises one BOND_THRESHOLD event for that bond, with
a flag if the bond is the group's unused bond. Pending events queue in a 152-bit vector and leave
one at a time. The lowest pending bond is taken from the vector whenever the output stage has
room; up to four events already taken (two output registers and the crossing to ``clk_ring``)
leave ahead of a bond that reaches the threshold after them. Data and flag are read when the
event leaves the vector for the second output register; the data is then the threshold or more,
unless ``CNT_CLEAR`` or a write that raises ``ERR_THRESHOLD`` came between. ``CNT_CLEAR`` clears
every counter.

In TRAIN_R the checkers of all 152 bonds feed the sticky training error bits instead.

Register ring
-------------

The ring is a chain of stops in ``clk_ring``. One 16-bit word moves per cycle with a valid bit.
A frame is three consecutive valid words: W0 (type, origin, hop), W1 (address or event code), W2
(data). Frame types are READ, WRITE, RESP and EVENT. The block's chain is: ``ring_in`` into the
top's node (stop 0), then partitions 0 to ``NUM_CH``-1 (stops 1 to ``NUM_CH``), then back to the
node and out on ``ring_out``.

- A READ or WRITE with hop h is taken by the stop it reaches with h = 0; each stop passed
  decrements h. The taken frame is replaced by a RESP, which travels on to the end of the chain.
- A stop inserts its RESP or EVENT frames between passing frames. It buffers at most one passing
  frame while it inserts, so a stop never loses a word.
- An EVENT leaves its source with hop 0; each later stop increments it, saturating at 255. The
  node computes the channel as ``NUM_CH`` - 1 - hop, and takes an event returning from the
  partition chain as the block's own only when its hop is below ``NUM_CH``. An event from a stop
  outside the block has passed all ``NUM_CH`` partitions, so its hop is at least ``NUM_CH``; it
  is passed to ``ring_out`` and never logged.
- The top's repair manager sends its own requests (origin 1) from the node into the partition
  chain; their responses are absorbed by the node. Everything else returning from the chain
  leaves on ``ring_out``.
- Each origin keeps at most one request outstanding. A request to a register on the link side
  crosses to ``clk_link`` through a handshake, so its RESP comes back some cycles later.

Frame fields, addresses and event codes are in the interface specification.

Top units
---------

``d2d_ring_node`` is stop 0. It serves the top's registers, forwards other requests into the
partition chain, merges the repair manager's requests and routes what comes back.

``d2d_repair_mgr`` watches the block's own EVENT frames returning from the partitions. Every
such event is written into the error log. It keeps a spare-used bit for each channel and group of
the receive direction: a REPAIR_DONE with the direction bit clear and a map other than 18 sets
it, and a LINK_RESTART of that channel clears all of that channel's bits, since a restart returns
the maps to 18. For a BOND_THRESHOLD event on a bond that carries lanes, when
``REPAIR_CTRL.auto_repair_en`` is 1, the group's spare-used bit is clear and no repair of that
channel is in flight, it writes the channel's ``REPAIR_REQ`` with that group and bond. The request
is logged as REPAIR_START. A channel's repair is in flight until its REPAIR_DONE or REPAIR_FAILED
event with the direction bit clear; every request ends in one of them.

``d2d_clk_mon`` shows whether ``clk_link`` runs, in ``LINK_CLK.active``. In ``clk_link`` it
keeps a 4-bit Gray count that advances by one on every edge and is reset by the top's own
``d2d_reset_sync`` in ``clk_link``. Each bit of the count crosses to ``clk_ring`` through its own
``d2d_sync``. One bit changes at a time, so a sample is the count before or after that bit's
change, never a mix of two counts. In every ``clk_ring`` cycle from the fourth edge after the
ring domain's release, when the synchronizers and the sample hold real samples, the monitor
compares the synchronized count with the sample of the cycle before. ``active`` is 1 when the two differed in
one of the last N = 4 ``clk_ring`` cycles, and 0 after reset.

N follows from the clock ratio. In ``func``, 1.125 GHz / 100 MHz = 11.25 ``clk_link`` cycles pass
in one ``clk_ring`` cycle, so two samples lie 10 to 13 counts apart (11 or 12, and one more or
less when a sample meets a change): every sample differs from the one before. N = 4 leaves three
samples of margin. In ``shift`` both clocks run at 100 MHz, and a sample that meets a change can
read as the one before, but never two in a row. A ``clk_link`` whose frequency is a whole
multiple of 16 times that of ``clk_ring`` (1.6 GHz, for example) moves the count by whole turns
between samples and reads as stopped; a frequency close to such a multiple can read 0 at times.

Edge 1 is the first rising ``clk_ring`` edge after a ``clk_link`` edge, which takes the new count
into the first synchronizer stage; when that stage resolves to the old value, every edge below
comes one later. Counted from the last ``clk_link`` edge before a stop, ``active`` is still 1 after edge 6 and 0
from edge 7. Counted from the first ``clk_link`` edge after a restart, it is 1 from edge 3. A ring
READ returns the value held before the edge at which its W2 word arrives. With ``clk_link``
stopped through a reset, the count keeps its value until the clock restarts, and its return to 0
then is a change like any other.

``d2d_err_log`` holds 32 entries in flops: valid, kind, channel, direction, group, detail, data
and a 32-bit time stamp (``clk_ring`` cycles since reset), each kind's fields as the interface
specification gives them (Events; Registers of ``d2d_top``). New entries fill the lowest free
entry; when all 32 are valid, further events only increment ``LOG_LOST``. ``LOG_CLEAR`` empties
the log.

Partition units
---------------

Every unit is one module in ``rtl/``, named as its file. ``rst`` is the domain's synchronized
reset, active high. The tables give the ports that other units rely on.

.. list-table:: Leaf units
   :header-rows: 1

   * - Module
     - Ports (clock ``clk`` = ``clk_link`` unless stated)
     - Behaviour
   * - ``d2d_crc16``
     - in ``data[271:0]``; out ``crc[15:0]``
     - combinational CRC-16 of Flit format
   * - ``d2d_prbs_gen``
     - in ``clk``, ``rst``; parameter-free, in ``seed[6:0]``; out ``bits[1:0]``
     - one bond's PRBS7 generator, two bits a cycle, bit 0 first
   * - ``d2d_prbs_chk``
     - in ``clk``, ``rst``, ``bits[1:0]``; out ``error``
     - one bond's self-synchronizing checker (Bond monitor)
   * - ``d2d_lane_steer``
     - in ``clk``, ``rst``, ``flit[287:0]``, ``prbs_all``, ``tx_map[39:0]``,
       ``prbs_bits[303:0]``; out ``phy_tx_lane[303:0]`` (bond output flops)
     - steering of Lanes, groups and steering; the void slots of Link states (in reset, in
       the two slots after it and in the two after a change of ``tx_map``, which it registers);
       outside them, with ``prbs_all`` every bond takes its ``prbs_bits``
   * - ``d2d_lane_restore``
     - in ``clk``, ``rst``, ``phy_rx_lane[303:0]``, ``rx_map[39:0]``; out ``raw_q[303:0]``
       (bond input flops, R1), ``flit_q[287:0]`` (R2)
     - restore of Lanes, groups and steering
   * - ``d2d_bond_mon``
     - in ``clk``, ``rst``, ``rx_raw[303:0]``, ``rx_map[39:0]``, ``count_en``, ``train_sample``,
       ``train_clear``, ``fail_capture``, ``good_compare``, ``map_changed``, ``start_state``,
       ``cnt_clear``,
       ``err_threshold[11:0]``, ``event_ready``, ``cnt_sel[7:0]``; out ``tx_prbs[303:0]``,
       ``train_err[151:0]``, ``uncharged``, ``event_valid``, ``event_bond[8:0]``,
       ``event_count[11:0]``, ``cnt_value[11:0]``
     - Bond monitor. ``fail_capture`` and ``good_compare`` refer to the flit whose raw bits
       were on ``rx_raw`` two cycles earlier
   * - ``d2d_replay_buf``
     - in ``clk``, ``wr_en``, ``wr_addr[5:0]``, ``wr_data[255:0]``, ``rd_en``, ``rd_addr[5:0]``;
       out ``rd_data[255:0]``
     - four ``fakeregfile_64x64`` side by side; ``rd_data`` is valid in the cycle after the
       read edge. ``rd_addr`` goes straight to ``raddr_in``
   * - ``d2d_ring_seg``
     - in ``clk_ring``, ``rst_ring``, ``clk_link``, ``rst_link``, ring ports; link-side
       configuration outputs, status inputs, counter increments and two event inputs
     - Register ring stop and the partition's registers (interface specification)
   * - ``d2d_sync``
     - in ``clk``, ``rst``, ``d``; out ``q``
     - two-flop synchronizer
   * - ``d2d_reset_sync``
     - in ``clk``, ``rst_n``; out ``rst``
     - two ``DFFASRHQNx1``; asynchronous assertion, release after two edges
   * - ``d2d_clock_gate``
     - in ``clk``, ``en``, ``test_en``; out ``gclk``
     - one ``ICGx1``

The protocol units are ``d2d_tx_build`` (skid, numbering, replay-buffer write, choice of new,
replayed, NAK, CTRL or IDLE flit, header, CRC), ``d2d_retry`` (``W``, ``U``, ``R``, replay state
and timer, replay-buffer read), ``d2d_rx_check`` (CRC check, order check, error flag and NAK
timer, output skid, acknowledgement and CTRL decode) and ``d2d_link_ctrl`` (link states, maps,
training, link down). ``d2d_chan`` connects them.

Pipeline and latency
--------------------

Cycle n means the n-th ``clk_link`` cycle after the reference event. A transfer is accepted in
the cycle in which ``fab_tx_valid`` and ``fab_tx_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Plan
     - Limit
   * - transmit
     - accept cycle
     - first cycle the flit is on ``phy_tx_lane``
     - 5
     - 7
   * - receive
     - cycle the flit is on ``phy_rx_lane``
     - first cycle it is on ``fab_rx_data`` with ``fab_rx_valid``
     - 4
     - 7
   * - NAK to replay
     - cycle the NAK flit is on ``phy_rx_lane``
     - first cycle the first replayed flit is on ``phy_tx_lane``
     - 11
     - 12

A control answer in RUN (a RESUME or a START reply) takes the first slot that no accepted payload
needs, and ``fab_tx_ready`` is low while one is pending, so an answer never delays an accepted
payload. A due NAK takes the next slot, inside a replay too; otherwise slot priority is replay, new
DATA, answer, IDLE.

The NAK figure counts the accepted flits that leave ahead of the replay. The receive figure
assumes ``fab_rx_ready`` high.

Transmit stages: skid (T1), numbering and replay-buffer write registers (T2), new/replay choice
and header (T3), CRC (T4), steering into the bond output flops (T5). Receive stages: bond input
flops (R1), restore (R2), CRC check (R3), order check into the output skid (R4).

Protocol model check
--------------------

The link protocol is model-checked with Rumur (``make model``, outside CI). Two models are kept
in ``model/``.

``tx_pipeline.m`` models the transmitter cycle by cycle: the skid, T2, the replay buffer as a
table, ``R``, ``U`` and ``W``, and T3 to T5, with acknowledgements and NAKs arriving in any cycle,
at sequence numbers modulo 8 and a window of 4, for revision A and revision B. It checks that no
read meets a write of the same address, that a replayed flit carries the payload first sent with
its number, that new flits leave in order and ahead of any replay of their number, that every
window drains, and that the first replayed flit leaves within 9 cycles of the NAK verdict (the
worst case found is 7, that is 10 cycles from ``phy_rx_lane``). Revision A took 29,753 states and
revision B 33,605. Removing the rule that the first read follows the last write is caught after
5 states.

``link_msgs.m`` holds both ends and two channels of two flits each, which can lose or corrupt a
flit; a flit steered with one map and restored with another counts as corrupted. It covers link
start with two-bit start numbers, a reset of one end, link down, Go-back-N with timers that fire
at any time, and the training of one direction with numbered attempts, at sequence numbers
modulo 4 with a window of 2 and five payloads from one end. It checks that every payload is
delivered once and in order unless a restart counted it as dropped, that a START restarts only an
end whose other end restarted, that both ends in RUN hold equal maps, and, at two payloads, that
every state can still reach a drained link. It leaves out training of the other direction,
``link_role`` and CRC escapes. A reset together with a channel fault, and more than one fault,
take longer than the five-minute limit, so ``make model`` runs the model five ways:

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - States
   * - ``link_msgs``
     - one reset of either end, no channel fault
     - 1,721,279
   * - ``link_msgs_fault``
     - one lost or corrupted flit, so one link down; no reset
     - 2,888,255
   * - ``link_msgs_train``
     - one repair request and hard-fail training, no reset or channel fault
     - 3,862,265
   * - ``link_msgs_live``
     - liveness, one channel fault, two payloads
     - 864,709
   * - ``link_msgs_train_live``
     - liveness, training, two payloads
     - 879,902

On earlier texts of this specification the model found six faults, each now a rule above: a late
START restarting a link that had just started (only ``heard`` = 0 restarts), a TRAIN_REQ reaching
an end still in START (covered by the START reply), a retried attempt rejecting its own request
(every attempt starts from the confirmed maps), a link down that paired two starts and lost
payloads without a count (start numbers with echo), the ``ack`` of a START releasing
unacknowledged flits before the restart counts them (design review row M-5, found by
``link_msgs`` and ``link_msgs_train``), and an alias of a one-bit start number after two link
downs of one end (row M-6, found by a larger scratch run). With the
START's ``ack`` used again, ``link_msgs`` fails on M-5 after 338,449 states. The runs
above cannot reach the M-6 alias, since one fault gives one link down; the bench run
``test=peer_reset`` covers it.

Targets
-------

The block is built in ASAP7. The locked limits in ``signoff/`` carry these targets; the
Constraints page turns the timing rows into SDC.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - ``clk_link``
     - 1.125 GHz (888.9 ps), set by the 2.25 Gb/s lane rate, at SS (0.63 V, 100 C); hold also
       at FF
   * - ``clk_ring``, scan shift
     - 100 MHz; ``clk_ring`` is asynchronous to ``clk_link``
   * - clock uncertainty
     - setup 27 ps, hold 8 ps
   * - on-chip variation
     - 5% on cells and nets, early and late, in every timing check
   * - port budgets at the top, in and out
     - PHY 310 ps, fabric 440 ps, ring 4 ns; scan ports 4 ns in ``shift`` (Constraints, section
       Top budgets)
   * - port drivers and loads
     - ``BUFx2_ASAP7_75t_L``; 5 fF at the PHY ports and 10 fF elsewhere, at both levels. These are
       assumptions: no driver or load is given for the block
   * - ``clk_link`` insertion
     - at most 595 ps to any register at SS, with the late derate
   * - clock skew
     - within 100 ps across the block's registers, each clock, at SS and FF; the partitions'
       clock pins within 30 ps of each other
   * - threshold voltage
     - LVT for logic, flops and clock buffers; SLVT only where timing repair puts it, at most 25%
       of the cells, counted by the project's own script
   * - partition
     - 50% utilization with the macros counted; outline about 1.2:1, width to height
   * - channels between partitions
     - plain, at most 12 um
   * - routing layers
     - partitions M1 to M6; the top to M7
   * - static IR drop
     - 3% per rail end to end, shared out between the levels (Power)
   * - replay macro power
     - 3 mW each
   * - revision B's ECO
     - on revision A's routed partition, at most 150 cells added and at most 400 moved; new
       flops join existing clock leaves and scan chains; macros, pins, the clock tree and the top
       are not changed (Revision B ECO)

Replay macro
------------

The replay buffer is built from ``fakeregfile_64x64`` of the ASAP7 platform: 64 words of 64 bits,
separate ``rclk`` and ``wclk``, 8.36 x 28.0 um. All 208 signal pins lie on one 28 um edge on M4,
its supply pins are on M4, and it obstructs M1 to M4. Its timing view is typical only (clock to
read data 218 ps, setup and hold 50 ps), so its cell delays carry a 10% derate, early and late, at
every corner. It has no GDS, so it is a black box in DRC and LVS and an empty cell in the GDS of
both levels. Its behavioural model (``rtl/models/fakeregfile_64x64.v``) is the project's own,
with the LEF's pins.

Floorplan
---------

The first cut sized the partition at about 114 x 95 um for about 25,000 cells. The trial netlist
has about 55,400 cells at synthesis, about 30,000 of them the bond monitor's, so the partition is
148.8 x 124.2 um at 50% utilization. ``NUM_CH`` is 6, the count from 6 to 8 that brings the
block nearest 212,000 placed cells: about 378,000 cells and 24 replay macros in a strip of
1,005.9 x 141.75 um. The measured sizes are in the Partition floorplan and the Top floorplan.

The partition is split from north to south into three bands:

- the lane band, with the PHY pins on M5 along the north edge, each bond's input and output flops
  within 10 um of its pins, the lane steering and restore and the bond monitor;
- the macro row, one macro high, with the four replay macros across the partition. Each macro's
  pin edge faces a channel of its own, which holds that macro's write and read registers. Flit
  buses cross the row on M5 over the macros and in the channels;
- the flit band, with the transmit builder, the receive checker and ``d2d_retry``, and the
  fabric flops within 10 um of the south pins.

The first plan drew ``d2d_retry`` directly south of the macros' address pins. Its loop is placed
beside those pins instead, in a region whose density is held at or below 60%, so that revision
B's 150 new cells fit without moving more than 400 (Partition floorplan, section Room for
revision B).

The top is a strip. From west to east it holds a region of about 40 um for the top's logic, then
the partitions P0 to P5 in channel order with plain channels of at most 12 um between them. A
south strip of about 12 um under the partitions carries the clock spines, ``rst_n``,
``scan_en``, ``test_mode`` and the ring and scan returns on M4 and M6; fabric nets cross it on
M5 and M7. Each channel's PHY pins lie on the north edge directly above its partition and its
fabric pins on the south edge directly below. The top's signals route to M7, and only M7 signals
pass over the partitions.

Clock trees and scan
--------------------

``clk_link`` enters at the south-west corner. The top builds a spine east along the south strip
from ``BUFx16f_ASAP7_75t_L`` buffers, with its wires on M6, wide (at least four times the minimum
width) and twice spaced, and taps it to each partition's clock pin and to the top's west region.
Every partition pin is reached through the same cells and the same length of wire, so the pins
track one another from SS to FF (design review DR-7; Top floorplan, section Clock trees).
``clk_ring`` enters on the west edge and reaches every partition the same way, balanced so that
the ring and scan hops between neighbours hold. The top's own registers are balanced to the
partitions' registers, so that the port budgets count from one mean arrival. The replay macros'
clock pins hang on the partition's register tree, not on a tree of their own.

The first plan split the 595 ps of insertion into at most 300 ps for the spine and at most 250 ps
for the partition's tree, with 45 ps in hand. The routed top reached the partitions' pins at 359
to 400 ps at SS (run T8), so the split no longer holds (design review R3-2): the distribution
takes what its structure gives, and the limits of Targets apply to the block as a whole.

Each partition has 16 ``clk_link`` chains (0 to 15) and one ``clk_ring`` chain (16), entering on
the west edge and leaving on the east edge, with a lockup latch at each partition's exit. At the
top the chains pass through every partition, and their returns run in the south strip. The top's
own flops form chains of their own, 17 and 18. Clock gates are ``ICGx1`` with their test enable
from ``test_mode``. The reset synchronizers stay out of the chains, and no chain ends on a
synchronizer's first stage.

Power
-----

The 3% of static IR drop per rail is end to end, and the levels' drops add: at most 1% inside a
partition, from its supply pins, and 2% at the top, from the feed points to every cell and
partition pin (design review DR-8). Both are locked limits.

The partition's grid has M1 and M2 rails on the cell rows and M5 and M6 straps. Its supply pins
are on M6, where the top's grid joins it. The top's grid goes up to M8 and M9 where 2% needs it,
and signals stay on M7 and below. Each replay macro draws 3 mW. At the top each partition draws
its own routed run's power. Before the partitions had routed runs, the top's grid was sized for a
planning estimate of 19.5 mW a partition (runs T4 to T8).

The block's ``VDD`` and ``VSS`` are pins on its M9 straps, in the database, the DEF, the LEF
abstract (``USE POWER``, ``USE GROUND``, ``LAYER M9``) and the GDS (pin shapes and text on M9's
pin and label layers), so that the chip's grid can join the block and the chip's LVS can name
them. In the hand-off Liberty of both levels the supplies are ``pg_pin`` groups, not signal
inputs. The chip grid's landings over the block are not given by the block's targets; the feed
points of the top's drop analysis stand for them (Top floorplan, section Power grid).

Partition views
---------------

The top times each partition through its Liberty views (Top floorplan, section Partition views).
The views are read at the slews that the top delivers: each arc is a table of the transition at
the partition's clock pin, and each check arc also of the transition at its data pin, from views
written at 0 to 150 ps on the clock pins and 0 to 80 ps on the data inputs (``scan_in`` at 0 ps).
Each output carries two clock-to-output arcs: the late one from its latest path, for setup, and an
early one from its earliest path, for hold. The top's SDC derates every cell's delay by 5%, the
views' delay arcs among them, so those arcs stay as ``write_timing_model`` writes them. The views'
setup and hold check arcs would miss the partition's own variation behind each input pin, so each
input pin's checks gain the difference between the partition's own timing of that pin without and
with the derates, setup at SS and hold at FF, grown with the partition's clock latency at each
clock slew (design review DR-10 and DR-11). ``rst_n``, which both SDCs bound with
``set_max_delay -ignore_clock_latency`` in place of a recovery check, takes as its setup arc the
bound less the partition's own slack with the derates. The top's sign-off on the views is then
never easier than the flat layout: at every boundary pin, in ``func``, the slack read on the views
exceeds the flat slack by at most 1 ps (Project checks, section Views against the flat layout).

No build has written its views this way yet: the first is the next ``make signoff``, and run T17's
views were written the old way, at 0 ps on every port with one clock-to-output arc per output.
Written this way in a scratch copy, on run T16's top with R9's partition, the views still read up
to 2.3 ps of setup at SS and 1.6 ps of hold at FF easier than flat: 6,051 failing pin checks,
against 10,322 with the views as built (integration guide, Partition views against the flat
layout). What remains is the clock edge inside the partition, 1.3 to 1.8 ps, which no Liberty
table carries, so the views do not meet the 1 ps above yet.

Spare cells
-----------

Each level carries spare cells for metal-only ECOs, about 1% of its routed cells. They form
clusters of about twelve LVT cells: two-input NAND and NOR gates, inverters, a buffer, an AOI22,
an OAI22 and two flops. Their inputs are tied through tie cells and their outputs drive nothing.
They are placed and marked FIXED after the power grid and before placement, so that placement and
repair flow around them, and they are kept out of the scan chains. Each spare flop's clock pin
lies within 10 um of a clock leaf and is tied off until an ECO uses it.

In the partition no standard cell is more than 15 um from a cluster: clusters lie over the lane
band, in the macro channels, over the flit band and beside ``d2d_retry``. The partition keeps its
outline and about 50% utilization. At the top, clusters with flops lie only in the west region,
where the top's registers and their tree are. The south strip beside each partition gets
combinational clusters only, because its only clock nets are the matched spines and taps, 165 to
210 ps earlier than the block's registers. The placement is given in Spare cells.

Margins
-------

A layout that passes only as it was first routed is not signed off. Release 1.0, built again from
an empty build folder on a second machine of the same kind, gave the partition the same global
route (470,416 um) and another detailed route. That difference alone took revision B's slew at FF
to 321.1 ps against 320 ps and the flat setup window on ``fab_tx_valid`` to -1.0 ps, raised
``clk_ring`` skew at SS from 59.3 to 90.5 ps, and left one M6 spacing violation in the top's ECO
route beside ``clk_ring_spine_top_0_out`` (Top floorplan, section Open items). Every build
therefore keeps these guard bands inside the limits, so that such noise cannot cross one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Guard band
     - Limit
   * - slew and capacitance, every corner and mode of each level
     - at most 95% of the limit
     - the Liberty limits
   * - worst setup slack, each level's sign-off
     - at least +5 ps
     - 0 ps
   * - worst hold slack, each level's sign-off
     - at least +2 ps
     - 0 ps
   * - flat window at every partition input, both revisions, in ``func``
     - at least +10 ps of setup at SS and +10 ps of hold at FF
     - 0 ps
   * - ``clk_link`` block insertion at SS
     - at most 580 ps
     - 595 ps, locked
   * - ``clk_ring`` skew at SS and FF
     - at most 80 ps
     - 100 ps, locked
   * - every routed stage, the ECOs' included
     - clean under sign-off's routing check
     - clean

``scripts/guard_bands.toml`` holds these figures and ``make check-guard-bands`` checks them
(Project checks, section Guard bands). At release 1.0, ``fab_tx_valid`` kept +0.9 ps of setup into
each partition's skid clock gate, whose clock leaves the tree about 120 ps before the registers'
clock. That window is widened at its cause, in the tree or in the gate's place in it.

Known limitations
-----------------

- The start numbers tell four starts apart only while the two ends' ``LINKDOWN_CYCLES`` differ
  by less than a factor of three (Link start).
- The PRBS generators are held at their seeds while the link logic is in reset, so a reset of
  one end that lasts longer than ``ERR_THRESHOLD`` cycles can raise BOND_THRESHOLD events with
  the unused-bond flag at the other end. The repair manager logs them and never acts on them.
- The link has no credit flow control. Once the receive skid is full at full input rate, every
  further ``fab_rx_ready`` stall costs one NAK and a replay, so goodput under stalls falls faster
  than the stall rate.
- A restart or link down returns every map to 18, so repairs made before it are lost until a
  hard-fail training or the repair manager finds the bad bonds again.

- Link start carries no training: if the default maps include a bond that is stuck at the value
  opposite to a bit of every START flit, the link does not start. A training needs a working
  reverse direction, so hard failures in both directions at once end in repeated link starts.
- A CRC-16 lets about one in 65,536 corrupted flits through. Training requires 16 consecutive
  good MAPPED flits before data resumes.
