Revision B ECO on R7, revision A's guides kept and SLVT swaps
=============================================================

Command ``make eco-chan-b`` of commit 6bf0120 on R7, then ``signoff run
signoff/d2d_chan_b.toml --record -j 4``. Outcome: SIGNOFF PASS with 29 checks passed. Report
excerpts: ``eco_r7_guides/`` (sign-off before the SLVT swaps) and ``eco_r7_final/``.

The ECO keeps revision A's guides for the nets that it leaves alone. The router ended with no
violation, with the same 134 cells added, none moved and the same three removed
(``eco_r7_final/eco_report.txt``).

Tool lines
----------

``eco_r7_guides/signoff_summary.txt``::

  signoff run signoff/d2d_chan_b.toml --record -j 6 (revision B routed on R7's guides, before the SLVT swaps; make eco-chan-b of this record's commit less eco/rev_b_vt.tcl)
  FAIL  electrical   13 of 14 items passed, 247 s
          fail pending/*: nothing fails under the pending row d2d_chan_b:electrical: remove the row
  OPEN  slack        41 of 42 items passed, 249 s

``eco_r7_final/vt_swaps.txt`` (paths shortened to roles: ``<build folder>`` stands for the build
folder's absolute path)::

  input 6_routed, SPEF <build folder>/d2d_chan_eco/6_routed.spef, corners SS FF
  setup at SS: -60.9 ps before, 26.5 ps after (margin 15.0 ps)
  hold at FF: 3.8 ps before, 3.8 ps after (floor 3.8 ps)
  cells swapped to SLVT 31
  cells left as they were 1
    u_link_ctrl/_05303_: no twin

``eco_r7_final/signoff_summary.txt``::

  signoff run signoff/d2d_chan_b.toml --record -j 4 (make eco-chan-b of commit 6bf0120: revision B on R7, revision A's guides kept, 31 SLVT swaps)
  PASS  frozen       7 of 7 items passed, 163 s
  PASS  electrical   13 of 13 items passed, 674 s
  PASS  slack        42 of 42 items passed, 677 s
  SIGNOFF PASS d2d_chan_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Diagnosis
---------

Sign-off on the layout before any swap passed ``electrical``: ``u_bond_mon/net3199`` is back
within the limit. Setup missed by 60.9 ps on the same endpoint as in eco_r7.rst
(``u_rx_check/payload_q[252]`` to ``u_tx_build/ready_q``), a path of 21 cells from revision A's
NAK check through the patch's ``accept_hold`` (doc/eco.rst, Routed on R7).

Fix that followed
-----------------

The SLVT swap stage (``eco/rev_b_vt.tcl``) turned 31 cells of the failing paths into their twins
of the same footprint (``vt_swaps.txt``), 22 of revision A's and 9 of the patch's: setup +26.5 ps,
hold +3.8 ps on its own extraction. Sign-off on the result passed frozen with 134 cells added, 3
removed, 22 resized and none moved; setup +26.5 ps and hold +3.8 ps; IR 0.647%. Its figures are in
``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - before the swaps
     - after the swaps
   * - setup at SS (ps)
     - -60.9
     - +26.5
   * - hold at FF (ps)
     - +3.8
     - +3.8
   * - SLVT cells swapped
     - 0
     - 31
   * - cells added / removed / resized / moved
     - 134 / 3 / not recorded / 0
     - 134 / 3 / 22 / 0
   * - sign-off
     - SIGNOFF FAIL, 27 passed (electrical on its pending row only)
     - SIGNOFF PASS, 29 passed
