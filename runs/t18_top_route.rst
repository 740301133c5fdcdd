T18: the top on R12, with the views' slew tables, and buffers beside the partitions' long outputs
=================================================================================================

Commands: ``make signoff``'s steps in the main build folder on the flow of commit c54315d (the
commits after it change scripts and documents, and the ECO's leaf rule, which this run did not
use), on the partition R12 (runs/r12_chan_route.rst). ``make signoff`` was started on effe366; its
``top-final`` step stopped at the top's clock tree stage (FLW-0022: the views' clock-tree arcs are
tables now) and, once that was mended (864ddad), at the route stage (EST-0104, c54315d). The
steps were then run by hand in the script's order, each logged under ``build/signoff_steps``:
``top-final`` (2,015 s), ``top-b`` (1,693 s, beside revision B's sign-off, whose files it does not
read), ``top-eco``, ``signoff-top`` and ``signoff-top-b``, ``checks`` and ``checks-b``, ``handoff``.

What changed against T17 (runs/t17_top_route.rst):

- the partition R12: its ``clk_ring`` leaf 9 split in two and its chain 16 lockup latch on a leaf
  buffer of its own (design review R5-3);
- the partition views (``flow/d2d_top/abstract.tcl``, ``view_slews.py``): each arc a table of the
  clock pin's and the data pin's transition, an early clock-to-output arc for each output, and
  ``rst_n`` from its bound (DR-10); written one corner a session, as before;
- the top's clock tree stage reads the views' clock-tree arcs at the transition of the partition's
  clock pin (``flow/d2d_top/view_arcs.tcl``), where it read one value at 0 ps;
- the route stage puts a BUFx4 beside each partition output whose top net reaches more than 50 um
  from the pin, ahead of the global route (``flow/d2d_top/output_buffers.tcl``; design review
  R5-4, the third attempt on the top's slew band): 102 outputs.

Flow figures (``t18_top_route/``)
---------------------------------

- Clock tree (``cts.txt``, ``gate_fronts.txt``): the partitions' pins at 380.9 to 383.1 ps
  (``clk_link``) and 368.2 to 369.9 ps (``clk_ring``) at SS on placement parasitics; the partition's
  own tree read from the views at the pins' transition, 177.8 ps for ``clk_link`` and 109.6 ps for
  ``clk_ring`` (their means of earliest and latest arcs); four BUFx2 in front of the error log's
  early gates, as in T17.
- Repair: the fanout limit found 2 nets and its slew and fanout repair inserted 266 buffers in 7
  nets; hold repair inserted 17,539 buffers (T17: 18,210).
- Route: 102 partition outputs buffered beside their pins before the global route (98 ``scan_out``,
  P5's ``ring_out_vld`` and 3 ``ring_out_dat``; ``build/d2d_top/logs/route.log``); global route 330,037 um, setup
  +18.3 ps and hold +6.0 ps on its estimates after the repair, no slew or capacitance violator
  there; detailed route 0 violations.
- ECO (``eco_flat.txt``, the flat windows ``flat_window*_SS.tsv`` and ``_FF.tsv`` of both
  revisions): sign-off's probes found no hold endpoint and no pin over the slew limit; P0's
  ``fab_rx_ready`` read +2.4 ps and P2's +10.8 ps of flat setup at SS, with 45.9 and 38.5 ps of flat
  hold at FF, and each lost one top hold buffer (``hold14072``, ``hold14073``). Sign-off's routing
  check clean with no fix round. The step took 2,786 s.

Picture: ``final.png``.

Sign-off
--------

- ``d2d_top`` **SIGNOFF PASS**, 29 checks, ``lock`` compared (3,692 s;
  ``signoff_summary.txt``): setup +5.7 ps at SS (``fab_rx_ready[3]`` into P3's ``fab_rx_ready``, on
  the view's setup arc; T17 +27.0 ps), hold +6.6 ps at FF, power 437.4 mW, static drop 1.862%
  (VDD), mutants 30 of 30 and 20 of 20. Slew 277.3 ps at SS on ``scan_out_18_buffer/A`` (86.7%),
  228.9 ps at TT and 220.5 ps at FF on ``wire7012/A``: the top's slew band is met (T17: 305.6 ps at
  SS on ``wire7008/A``, 95.5%).
- ``d2d_top_b`` **SIGNOFF FAIL** on ``levels`` alone (3,717 s; ``signoff_summary_b.txt``): it reads
  ``d2d_chan_b``'s FAIL, revision B's clock slew at TT (runs/r12_chan_route.rst, Revision B on
  R12). Every other check passed: setup +8.5 ps, hold +6.6 ps, the same slews.

Views against the flat layout
-----------------------------

``make check-view-vs-flat view_flat_dir=build/view_vs_flat_t18`` after the sign-offs (285 s;
``view_vs_flat.txt``), the first on views written with slew tables and early output arcs: **VIEW
VS FLAT FAIL**, 5,698 pin checks read more than 1 ps easier on the views (T16 on R9's views:
10,322; the scratch copy of the new writing on T16: 6,051). Setup at SS: 3,372 of 6,954 pins, the
views up to 2.2 ps easier (every ``fab_tx_data``, 1.4 to 2.2 ps; ``phy_rx_lane``); hold at FF:
2,326 of 7,152, up to 1.7 ps (``phy_tx_lane``, ``fab_rx_data``). Both sides count the port budgets
from the same reference registers. What is left is the clock edge inside the partition, which the
views do not carry (integration guide, Partition views against the flat layout).

Checks and clocks
-----------------

- ``make checks`` **CHECKS PASS** (2,494 s; ``checks.txt``): four-state, both scan flushes, the flat
  check in both modes, the guard bands (35 met or listed), the IR sum and the floorplan figures.
- ``make checks-b`` **CHECKS FAIL** on ``check-flat-timing`` alone (2,503 s; ``checks_b.txt``):
  revision B's ``clk_link`` insertion 596.4 ps at SS, over the locked 595 ps, at
  ``gen_chan[4].u_chan/u_ring_seg/u_ack_skip_sync/meta_q``, the ECO's new register on a leaf 57.6 um
  from its buffer (runs/r12_chan_route.rst, Revision B on R12). Its guard bands pass, that
  insertion printed LISTED against the 580 ps band.
- Flat window, band 10 ps: setup +12.3 ps at SS (revision B +14.3 ps), hold +24.6 ps at FF
  (revision B +23.0 ps); T17: +14.3 and +30.7 ps.
- ``clk_ring`` skew across every register of the block (flat, sign-off's extraction): 61.2 ps at SS
  (451.1 to 512.2 ps) and 79.6 ps at FF (284.4 to 364.0 ps), revision B 61.4 and 79.8 ps, against
  the 80 ps band and 100 ps locked (T17: 91.5 and 91.7 ps). The latest is P5's
  ``u_ring_seg/req_wdata_q[7]``; the earliest the error log's ``gen_entry[24]`` at SS and the ring
  node's ``feed_rest_q[30]`` at FF. The partitions' ``clk_ring`` pins spread 19.9 ps at SS. The
  partition's fourth attempt brought the block under the band at both corners, at FF by 0.4 ps.
- ``clk_link`` insertion at SS: 540.3 to 587.0 ps (T17: 541.7 to 585.5 ps), listed against the
  580 ps band; skew 46.7 ps at SS and 41.7 ps at FF.

Hand-off
--------

``make handoff`` (255 s, ``build/signoff_steps/handoff.log``) failed, as it should with two sign-offs
failed: it wrote ``d2d_chan`` and ``d2d_top`` (17 files each) and refused ``d2d_chan_b`` and
``d2d_top_b``. The refused levels' folders of T17's hand-off stayed in ``build/handoff``.
