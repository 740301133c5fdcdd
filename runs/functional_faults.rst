Functional faults at the ports
==============================

Seven faults were found at the block's ports and registers, in both revisions. Each was mended
in the RTL where it arises, and each has a bench test that fails on the RTL before the mends and
passes on the RTL after them. Revision B is the same patch on top of the mended RTL
(``eco/rev_b.patch``), so it carries every mend.

Run
---

``scripts/fault_tests.sh 8a6ac81 HEAD`` was run with HEAD at 6d6ec29, whose bench it used.
8a6ac81 holds the RTL before the mends. The RTL after them is unchanged from dee822b through the
commits of this record. The script builds the partition bench (``d2d_chan_tb``) and the block
bench (``d2d_top_tb``) with Verilator, once on each RTL, using the flags of sign-off's bench
check. It then runs each test with ``+test=NAME``. A test passes when its log ends in
``BENCH PASS``. A verdict is ``ok`` only when the test fails before the mends and passes after
them (``runs/functional_faults/summary.txt``). The script's first run had a model of the
reset synchronizer's flop that cleared only on an edge of ``RESETN``, so with ``clk_link`` stopped
from power-up it stayed at its random value. Both ``link_stop+reset`` runs then stopped on an
assertion, without a verdict, on either RTL. The script marked them MISS and failed. The model
now clears on the level of ``RESETN``, as the cell does.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test (level)
     - Before (8a6ac81)
     - After
     - Mend
   * - 1. A ring frame broken by a gap is joined to the next frame at the node
     - ``ring_gap`` (block)
     - fail: the broken WRITE of LINK_CTRL takes the READ's W0 as data; RESP for 0x001
     - pass
     - ``d2d_ring_node.v``: a cycle with valid low restarts frame alignment, for ``ring_in`` and for frames returning from the chain
   * - 2. After a reset with ``clk_link`` stopped, the ring side takes the unreset link side's handshakes
     - ``link_stop+reset`` (block and partition, Verilator's random power-up state)
     - fail: 6 EVENT frames and LOG_COUNT 6 from power-up; the first write after reset lost at stops 8 and 9 of 28
     - pass
     - ``d2d_ring_seg.v``: after a reset the ring side takes the acknowledge and the event request only after it has seen each low; ``d2d_clk_mon.v`` settles before its first comparison
   * - 3. The far end's training PRBS can read as a CRC-good flit
     - ``prbs_alias`` (partition)
     - fail: 6 payloads reached ``fab_rx`` while the block trained
     - pass
     - ``d2d_link_ctrl.v``, ``d2d_rx_check.v``: in TRAIN_R and TRAIN_S only CTRL MAPPED, START and TRAIN_REQ are taken from a received flit
   * - 4. An IDLE inside a replay when a NAK request is withdrawn
     - ``nak_slot`` (partition)
     - fail: an IDLE inside the replay after seq 23, and no NAK for the CRC-bad IDLE
     - pass
     - ``d2d_rx_check.v``: a raised NAK request stays until its NAK is sent; ``d2d_retry.v``: only a NAK takes a slot inside a replay
   * - 5. Control answers inside a replay
     - ``answer_slot`` (partition)
     - fail: a RESUME after every replayed flit from seq 30
     - pass
     - ``d2d_tx_build.v``: ``slot_wanted`` comes from a due NAK alone
   * - 6. Limits written below the count already reached
     - ``limits`` (partition)
     - fail: no link down, replay or NAK repeat within 8 to 16 cycles of the write
     - pass
     - ``d2d_link_ctrl.v``, ``d2d_retry.v``, ``d2d_rx_check.v``: compare with ``>=``, count only while below
   * - 7. A stored CRC-bad flit survives a restart
     - ``restart_store`` (partition)
     - fail: CNT_UNCHARGED reads 6 after 6 restarts, the model 0
     - pass
     - ``d2d_bond_mon.v``: the stored flit is dropped on every entry into START

``runs/functional_faults/before.txt`` holds the first failing lines of each test before the
mends. The specification states the rules of faults 3, 4, 6 and 7 as the RTL now behaves:
Training (what the restore end takes in TRAIN_R, and the steer end's exit flit), Pipeline and
latency (a due NAK takes the next slot), Registers of the interface specification (a limit written
below the count acts at once), and Bond monitor (the stored flit is dropped on every entry into
START).

Every test also runs under sign-off at both revisions. ``+test=A+B`` chains tests in one
simulation, because sign-off allows at most 12 runs. The partition's runs are
``regs+limits``, ``replay+nak_slot+prbs_alias``, ``repair+answer_slot``, ``link_stop+reset`` and
``ackskip+restart_store``. The block's runs are ``regs+ring_gap`` and ``link_stop+reset``.

Unchecked and left as they are
------------------------------

- Fault 1 for a frame broken on the partition chain, between two partitions, cannot be driven
  from the bench, which reaches only ``ring_in``. The node's count for returning frames is reset
  on a gap in the same way, and that path is read, not simulated.
- Fault 2 is mended on the ring side. The link side is not mended for a stopped ``clk_ring``,
  because ``clk_ring`` never stops by the specification (Clocks, resets and modes).
- Fault 3 leaves one smaller hazard. In RUN, just after the entry from START, the block still
  takes flits in the other end's two PRBS slots. Both ends sit at ``link_role`` = 1 in TRAIN_S,
  and a PRBS alias there resets the link-down timer. The CNT_UNCHARGED description does not yet
  cover every case.
- The second case of fault 4, a NAK decided inside a replay that left only after it, passed on the
  RTL before the mends too. It was not reproduced.
- The bench allows 24 cycles for a START reply in RUN, which assumes that no replay delays it.
- The bench environment has a race when ``rst_n`` falls on a ``clk_link`` edge, which
  ``reset_sweep`` after ``link_stop`` can hit. It is a race of the bench, not of the design.
