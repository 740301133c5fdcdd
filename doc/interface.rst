Edisto-D2D interface
====================

This is what the block shows at its ports and registers. Behaviour behind them is in the
Edisto-D2D specification.

Ports of ``d2d_chan``
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``phy_tx_lane``
     - out
     - 304
     - north
     - ``clk_link``
     - transmit bonds, bond j on bits 2j+1:2j
   * - ``phy_rx_lane``
     - in
     - 304
     - north
     - ``clk_link``
     - receive bonds, retimed to ``clk_link`` by the PHY
   * - ``fab_tx_data``
     - in
     - 256
     - south
     - ``clk_link``
     - payload from the fabric
   * - ``fab_tx_valid``
     - in
     - 1
     - south
     - ``clk_link``
     -
   * - ``fab_tx_ready``
     - out
     - 1
     - south
     - ``clk_link``
     - registered; low in reset at once
   * - ``fab_rx_data``
     - out
     - 256
     - south
     - ``clk_link``
     - payload to the fabric
   * - ``fab_rx_valid``
     - out
     - 1
     - south
     - ``clk_link``
     - registered; low in reset at once
   * - ``fab_rx_ready``
     - in
     - 1
     - south
     - ``clk_link``
     -
   * - ``clk_link``
     - in
     - 1
     - south (centre)
     -
     - link clock
   * - ``clk_ring``
     - in
     - 1
     - south
     -
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - active-low reset
   * - ``scan_en``
     - in
     - 1
     - south
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - clock-gate test enable
   * - ``ring_in_vld``, ``ring_in_dat[15:0]``
     - in
     - 1, 16
     - west
     - ``clk_ring``
     - ring from the previous stop
   * - ``ring_out_vld``, ``ring_out_dat[15:0]``
     - out
     - 1, 16
     - east
     - ``clk_ring``
     - ring to the next stop
   * - ``scan_in``
     - in
     - 17
     - west
     - bit 16 ``clk_ring``, others ``clk_link``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - east
     - as ``scan_in``
     - scan chain outputs, through a lockup latch

Ports of ``d2d_top``
--------------------

The top repeats each partition's PHY and fabric ports, concatenated with channel 0 in the lowest
bits: ``phy_tx_lane[NUM_CH*304-1:0]``, ``phy_rx_lane[NUM_CH*304-1:0]``,
``fab_tx_data[NUM_CH*256-1:0]``, ``fab_tx_valid[NUM_CH-1:0]``, ``fab_tx_ready[NUM_CH-1:0]``,
``fab_rx_data[NUM_CH*256-1:0]``, ``fab_rx_valid[NUM_CH-1:0]``, ``fab_rx_ready[NUM_CH-1:0]``.
PHY ports are on the north edge and fabric ports on the south edge, each above or below its
partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_link``
     - in
     - 1
     - south-west corner
     - link clock
   * - ``clk_ring``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - west
     - as for the partition
   * - ``ring_in_vld``, ``ring_in_dat[15:0]``
     - in
     - 1, 16
     - west
     - chip ring into the block
   * - ``ring_out_vld``, ``ring_out_dat[15:0]``
     - out
     - 1, 16
     - west
     - chip ring out of the block
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - 19 each
     - west
     - bits 16:0 run through partitions 0 to ``NUM_CH``-1 (bit 16 on ``clk_ring``); bits 18:17
       are the top's own chains

Fabric handshakes
-----------------

Both fabric links are valid/ready: a payload moves in a cycle in which valid and ready are both
high. ``fab_tx_valid`` may be high with ``fab_tx_ready`` low; the fabric holds its payload until
it is taken. ``fab_rx_valid``, once high, stays high with the same payload until it is taken.
Payloads leave ``fab_rx_data`` in the order in which ``fab_tx_data`` took them at the other end,
with none repeated and none lost, except the unacknowledged payloads that a link restart drops
and counts in ``CNT_DROPPED``. ``fab_tx_ready`` and ``fab_rx_valid`` do not depend combinationally
on ``fab_tx_valid`` or ``fab_rx_ready``.

Ring frames
-----------

A frame is three consecutive words with ``ring_*_vld`` high: W0, W1, W2. Gaps between frames
may have any length, including none.

.. list-table:: W0
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - type: 0 READ, 1 WRITE, 2 RESP, 3 EVENT
   * - 13
     - origin: 0 chip ring master, 1 the block's repair manager
   * - 12
     - RESP only: 1 if the address is not implemented (W2 is then 0)
   * - 11:8
     - 0
   * - 7:0
     - hop

.. list-table:: W1 and W2
   :header-rows: 1

   * - Type
     - W1
     - W2
   * - READ
     - register address
     - 0
   * - WRITE
     - register address
     - write data
   * - RESP
     - the request's address
     - read data, or the written data for a WRITE
   * - EVENT
     - event code: bits 15:12 kind, bits 11:0 detail
     - event data

Stop numbers: the top's node is stop 0, partition c is stop c+1. A request for partition c is
sent with hop c+1; a request for the top with hop 0. A request with a hop beyond the last stop
returns unanswered as it was sent (its hop reduced by ``NUM_CH``+1); it is not an error of the
block. A RESP for the chip master arrives on ``ring_out`` some cycles after its request; each
origin keeps one request outstanding.

Events
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Detail (bits 11:0)
     - Data
   * - 1
     - BOND_THRESHOLD
     - bit 8: unused bond; bits 7:0 receive bond index 0 to 151
     - counter value; data and flag are read when the event leaves the pending vector
       (specification, Bond monitor)
   * - 2
     - REPAIR_DONE
     - bit 11 direction (0 receive, 1 transmit); bits 10:8 group; bits 4:0 new map of that group
     - attempt number
   * - 3
     - REPAIR_FAILED
     - as REPAIR_DONE, with the requested map; a training without a request gives group 0 and
       its confirmed map. Bits 7:5 reason (1 rejected, 2 attempts exhausted, 3 not accepted or
       abandoned)
     - attempt number; for a write that is not run (reason 3), the current attempt count
       (LINK_STATUS 15:8)
   * - 4
     - LINK_RESTART
     - bit 0: 1 if by link down, 0 if the other end restarted
     - flits dropped
   * - 5
     - RETRAIN
     - bits 6:0 the awaited sequence number for which the NAKs were counted
     - NAKs sent for it, as counted in the cycle that started the training; a payload delivered
       in the next cycle does not change either

A training raises one REPAIR_DONE for each group whose map changed. A training that changes no
map reports one REPAIR_DONE with group 0 and the map of group 0. A rejected request raises only
its REPAIR_FAILED with reason 1, and no REPAIR_DONE.

Registers of ``d2d_chan``
-------------------------

All registers are 16 bits. Unlisted bits read 0 and ignore writes. "Link" registers are held in
``clk_link`` and reached through the segment's handshake; "ring" registers are held in
``clk_ring``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Fields
   * - 0x000
     - LINK_STATUS
     - RO
     - 0
     - link
     - 1:0 state (0 START, 1 RUN, 2 TRAIN_S, 3 TRAIN_R); 2 receive error flag; 3 replay
       active; 15:8 current attempt
   * - 0x001
     - LINK_CTRL
     - RW
     - 0
     - link
     - 0 ``link_role``
   * - 0x002
     - NAK_INTERVAL
     - RW
     - 48
     - link
     - 15:0 cycles between repeated NAKs
   * - 0x003
     - REPLAY_TIMEOUT
     - RW
     - 256
     - link
     - 15:0 cycles without acknowledgement before a replay
   * - 0x004
     - ERR_THRESHOLD
     - RW
     - 16
     - link
     - 11:0 bond counter value that raises an event
   * - 0x005
     - RETRAIN_NAKS
     - RW
     - 8
     - link
     - 7:0 NAKs for one sequence number before hard-fail training
   * - 0x006
     - LINKDOWN_CYCLES
     - RW
     - 4096
     - link
     - 15:0 cycles without a CRC-good flit before link down
   * - 0x007
     - TRAIN_WINDOW
     - RW
     - 128
     - link
     - 15:0 PRBS check window in cycles. ``TRAIN_WINDOW`` / 4 must cover one round trip and the
       checkers' lock; the reset value gives 32 cycles, which covers PHY latencies of up to 8
       cycles each way
   * - 0x008
     - REPAIR_REQ
     - RW
     - 0
     - link
     - write with bit 15 set starts a training: 7:5 group, 4:0 bond within the group (0 to
       18; 19 to 31 are rejected). Reads the last request, bit 15 as 0
   * - 0x009
     - REPAIR_STATUS
     - RO
     - 0
     - link
     - 1:0 0 idle, 1 busy, 2 done, 3 failed (last training)
   * - 0x010 to 0x017
     - RX_MAP0 to RX_MAP7
     - RO
     - 18
     - link
     - 4:0 restore map of the group
   * - 0x018 to 0x01F
     - TX_MAP0 to TX_MAP7
     - RO
     - 18
     - link
     - 4:0 steer map of the group
   * - 0x020
     - RING_CTRL
     - RW
     - 0
     - ring
     - 0 ``ack_skip_en`` (revision B; reserved and read as 0 in revision A)
   * - 0x030
     - CNT_CRC_ERR
     - RO
     - 0
     - link
     - CRC-bad flits received in RUN, saturating
   * - 0x031
     - CNT_REPLAY
     - RO
     - 0
     - link
     - replays started: every valid NAK in RUN, time-out and training exit with ``U`` other
       than ``W``, also one that restarts a replay; saturating
   * - 0x032
     - CNT_DROPPED
     - RO
     - 0
     - link
     - flits dropped at link restarts, saturating
   * - 0x033
     - CNT_UNCHARGED
     - RO
     - 0
     - link
     - comparisons that charged no bond, saturating
   * - 0x034
     - CNT_NAK
     - RO
     - 0
     - link
     - NAKs given a transmit slot, also one that a restart or training overtakes before the
       pins; saturating
   * - 0x03F
     - CNT_CLEAR
     - WO
     -
     - link
     - any write clears 0x030 to 0x034 and every bond counter
   * - 0x100 to 0x197
     - BOND_ERR0 to BOND_ERR151
     - RO
     - 0
     - link
     - 11:0 error counter of receive bond j at 0x100 + j

Any other address answers with the RESP error bit set and data 0. A write to a read-only
register is ignored and answered with the written data; CNT_CLEAR reads 0. An ``ERR_THRESHOLD``
of 0 raises no event, since an event is raised when a counter steps to exactly the threshold.
``RETRAIN_NAKS`` = 0 turns hard-fail training off. A limit written below the count already
reached acts at once: ``NAK_INTERVAL``, ``REPLAY_TIMEOUT``, ``RETRAIN_NAKS``, ``LINKDOWN_CYCLES``
and ``TRAIN_WINDOW``.

Registers of ``d2d_top``
------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - TOP_ID
     - RO
     - ``NUM_CH``
     - 7:0 ``NUM_CH``
   * - 0x001
     - REPAIR_CTRL
     - RW
     - 1
     - 0 ``auto_repair_en``
   * - 0x002
     - LOG_COUNT
     - RO
     - 0
     - 5:0 valid entries
   * - 0x003
     - LOG_LOST
     - RO
     - 0
     - 15:0 events not logged because the log was full, saturating
   * - 0x004
     - LOG_CLEAR
     - WO
     -
     - any write empties the log and clears LOG_LOST
   * - 0x005
     - SPARE_USED
     - RO
     - 0
     - bit c: channel c has used the spare of at least one group
   * - 0x006
     - LINK_CLK
     - RO
     - 0
     - 0 ``active``: the ``clk_link`` count changed in the last 4 ``clk_ring`` cycles
       (specification, Top units)
   * - 0x100 + 8e + w
     - LOG entry e (0 to 31), word w (0 to 4)
     - RO
     - 0
     - w0: 15 valid, 14:11 kind, 10:8 channel, 7 direction, 6:4 group (BOND_THRESHOLD: the
       bond's group, bond / 19; LINK_RESTART and RETRAIN: 0); w1: 8:0 detail bits 8:0 of the
       event; w2: 15:0 event data; w3: time stamp 15:0; w4: time stamp 31:16

The repair manager's own log kind is 6 (REPAIR_START), logged when the write's RESP returns: group
in w0, bond within the group in w1, the written ``REPAIR_REQ`` value in w2.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter increments in the cycle in which ``CNT_CLEAR`` is applied
     - the clear wins; that increment is lost
   * - A bond counter is read while it increments
     - the value before or after the increment; which one is free
   * - ``REPAIR_REQ`` is written while a training runs, in TRAIN_S or in START
     - the write is recorded and not run; REPAIR_FAILED with reason 3 is raised at once
   * - ``REPAIR_REQ`` names a bond of 19 to 31
     - REPAIR_FAILED with reason 1; no map changes
   * - Software and the repair manager both write a partition's ``REPAIR_REQ``
     - the first one to reach the link domain runs; the other ends in REPAIR_FAILED, reason 3
   * - An event arrives at the error log in the cycle of a ``LOG_CLEAR``
     - the clear is applied first, then the event fills entry 0
   * - Two events reach the error log in one cycle
     - cannot happen: events arrive one frame at a time
   * - An EVENT from a stop outside the block passes through the block
     - its hop grows by ``NUM_CH`` (saturating at 255); it leaves on ``ring_out`` and is not
       logged
   * - A CRC-good START arrives in the cycle in which the link-down count in START expires
     - the link down is taken (``e`` + 1, h = 0) and ``p`` takes that START's ``epoch`` (Link
       start in the specification)
   * - A valid NAK and a valid acknowledgement arrive in the same flit
     - the acknowledgement is applied, then the NAK if still valid
   * - The other end starts a training while this end runs its own
     - decided by ``link_role`` (Training and map change in the specification)
   * - A ring request arrives while the stop inserts its own frame
     - the request is buffered and passed on after it; no word is lost
   * - A third request reaches a stop that still holds one request of each origin
     - the third is dropped; it cannot happen while each origin keeps one request outstanding
   * - A word arrives at a stop with a gap in the middle of a frame
     - the stop restarts frame alignment at the next valid word; the broken frame is lost
