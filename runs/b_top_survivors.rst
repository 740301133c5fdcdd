B, top survivors: checks for the top's last surviving mutants
=============================================================

Commands, on commit 0314790 with ``tb/d2d_top_tb.sv`` as committed in cfc2cc0, 2 jobs each:
``signoff run signoff/d2d_top.toml --only design,bench``, the same for ``signoff/d2d_top_b.toml``
(revision B's RTL made by ``make chan_build=build/d2d_chan_b build/rev_b/rtl/d2d_chan.v``), then
``signoff run signoff/d2d_top.toml --only mutants`` (1,018 s) and the same for ``d2d_top_b`` (982 s).

Outcome: the bench passes at both revisions; ``d2d_top`` catches 50 mutants with 2 proved equivalent
and none surviving (T15's sign-off: 49 caught, mutant 96 survived), ``d2d_top_b`` 50 with 2
equivalent and none surviving (T15's: 48 caught, mutants 12 and 97 survived). Excerpt:
``b_top_survivors/mutants.txt``.

Tool lines
----------

::

  96,control,caught,test=errlog,"rtl/d2d_bond_mon.v:329: '~event_valid_q' stuck at 0, in the logic of gen_chan[5].u_chan.u_bond_mon.e1_move"
  12,all,caught,test=ackskip,"build/rev_b/rtl/d2d_retry.v:112: gen_chan[0].u_chan.u_retry.next_read[4] stuck at 0 in 'rx_ack > next_read', ..."
  PASS  mutants      2 of 2 items passed, 1018 s

The bench's lines with each change applied by hand to one channel of a copy of the RTL (the
``errlog`` line comes from an earlier wording of the message that cfc2cc0 carries)::

  MISMATCH 1411000: channel 5: the first two BOND_THRESHOLD events report 17 and 61 while spare 37 counted 61 in all, expected the second read within 8 cycles of the first, during the flood
  BENCH FAIL: 1 mismatches in run errlog
  MISMATCH 6854000: channel 0 went back 4 times for a NAK of the peer and 312 times without one, 4 flits were failed
  BENCH FAIL: 1 mismatches in run ackskip

Diagnosis
---------

- Mutant 96 (97 in ``d2d_top_b``) makes the bond monitor's first event stage wait for
  ``event_ready`` even when its output stage is empty. At the pins it changes only when the counter
  of the next pending event is read: with the RTL, the second event of a channel is read 3 cycles
  after the first; with the change, only after the first event's handshake into ``clk_ring``, about
  60 ``clk_link`` cycles later. ``+test=errlog`` checked only that each count lay between 16 and the
  spare's total errors, which both pass.
- Mutant 12 of ``d2d_top_b`` makes an acknowledgement that lags behind the read pointer move the
  pointer back during a NAK's replay with ``ack_skip_en`` set, so the transmitter sends the same
  flits again. No run set ``ack_skip_en`` while NAKs happened (``+test=ackskip`` replays on
  timeouts), and the channel environment lets a rewind pass since a timeout's rewind is legal.

Fix that followed
-----------------

Both checks are in the bench only (commit cfc2cc0); the RTL is unchanged.

- ``+test=errlog``: a channel's first two ``BOND_THRESHOLD`` events carry counts at most 8 cycles
  apart, and the second count is read while the flood still runs (specification, Bond monitor:
  pending events leave one at a time, lowest bond first).
- ``+test=ackskip`` gains a second phase: ``ack_skip_en`` stays set, ``REPLAY_TIMEOUT`` is back at 256,
  both directions stream and 4 DATA flits a channel are failed on their way to the peer, 60 cycles
  apart. A monitor at the pins allows one rewind per NAK of the peer, to the NAK's sequence number;
  the phase needs no other rewind and at least 4 NAK rewinds a channel, so it also fails when it
  does not run (specification, Go-back-N: transmitter).

Figures before and after
------------------------

- Cycles simulated over the 12 top runs: 163,816 before, 164,212 after (+396, all in ``ackskip``).
- ``rtl_simulation_s`` of the bench: 23.5 s and 24.7 s before (T15's sign-off), 27.1 s and 25.4 s
  after, with a load average of about 10 on the machine; signoff's bar is 40 s for all runs.

Weaknesses left
---------------

- The interface specification gives a ``BOND_THRESHOLD`` event's data as the counter's value and
  does not say when it is read; the 8-cycle bound rests on the monitor's pipeline as the RTL's
  comments describe it.
- Rewinds are checked only in ``ackskip``'s second phase, with every map at 18; timeout and training
  rewinds are not checked anywhere, and ``ackskip`` measures no goodput or count of duplicates.
- On a loaded machine the bench's runs take 25 to 27 s together, against the 25 s the design's
  bench entry states.
