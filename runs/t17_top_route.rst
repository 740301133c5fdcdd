T17: the top on R11, with the flat window kept on both revisions and the error log's early gates delayed
========================================================================================================

Commands: ``make signoff`` in the main build folder, from commit 2205a8a's flow (the checks' guard
bands of 42e31a9; the commits after it change documents only), the partition R11 already routed
(runs/r11_chan_route.rst); its steps ``top-final``, ``top-b``, ``top-eco``, ``signoff-top``,
``signoff-top-b``, ``checks``, ``checks-b`` and ``handoff`` in that one invocation.

What changed against T16 (runs/t16_top_route.rst), each from T16's figures (design review R5-1 to
R5-5):

- the partition R11, whose skid clock gates no longer take ``fab_tx_valid`` (R5-1);
- ``flow/d2d_top/eco.tcl`` keeps the flat window's band, 12 ps at SS, on the worse of both
  revisions' windows, removing the top's hold buffers ahead of a pin while flat hold at FF keeps
  12 ps and the top's own hold 4 ps (R5-2);
- ``flow/d2d_top/cts.tcl`` puts one BUFx2 in front of each error-log clock gate whose registers
  come early by half a stage or more on the estimate, scaled to the extraction (R5-3);
- ``flow/d2d_top/repair.tcl`` and ``route.tcl`` limit a net's fanout to 24 in their repairs (R5-4).

Flow figures (``t17_top_route/``)
---------------------------------

- Clock tree (``cts.txt``, ``gate_fronts.txt``): one BUFx2 in front of the gates of error-log
  entries 0 to 3, which the estimate read 14.9 to 15.6 ps before the gates' median; the partitions'
  pins at 381.1 to 383.3 ps (``clk_link``) and 368.2 to 369.9 ps (``clk_ring``) at SS on placement
  parasitics.
- Repair (``repair.txt``): the fanout limit found 2 nets (the scan enable's) and its slew and
  fanout repair inserted 266 buffers in 7 nets (T16: 45 in 6); hold repair inserted 18,210 buffers
  (T16: 19,291).
- Route: 0 violations. On the flow's extraction before the ECO setup +7.97 ps at SS in ``clk_link``.
- ECO (``eco_flat.txt``, the flat windows ``flat_window*_SS.tsv`` and ``_FF.tsv`` of both
  revisions): no hold endpoint and no pin over the slew limit in sign-off's probes; each
  partition's ``fab_rx_ready`` read -4.0 to +7.1 ps of flat setup at SS (revision A; revision B
  -3.6 to +7.6 ps) with 37.7 to 48.7 ps of flat hold at FF, and lost one top hold buffer each
  (6 in all). ``fab_tx_valid`` read +14.5 to +26.6 ps (T16: +2.9 to +13.5 ps) and kept its
  buffers. Setup +27.0 ps at SS in ``clk_link`` on the flow's extraction after the ECO; sign-off's
  routing check clean with no fix round.
- The spine's trunk pitch, tried on T16's placement before this run (``spine_pitch.txt``): 125, 175
  and 260 um put the partitions' pins at 400.6, 383.7 and 388.4 ps; the flow keeps 175 um.

Picture: ``final.png``.

Sign-off and checks
-------------------

- ``d2d_top`` SIGNOFF PASS, 29 checks, ``lock`` compared (3,014 s): setup +27.0 ps at SS, hold
  +6.8 ps at FF, 38,207 cells, power 437.6 mW, static drop 1.862%; mutants 30 of 30 and 20 of 20;
  slew 305.6 ps at SS on ``wire7008/A`` (95.5%), 265.3 ps at TT, 245.3 ps at FF
  (``signoff_summary.txt``). ``d2d_top_b`` SIGNOFF PASS, 30 checks (3,020 s): setup +27.2 ps, hold
  +6.8 ps, the same slews (``signoff_summary_b.txt``). T16 read +13.8 ps of setup and 312.5 ps of
  slew at FF on the error log's scan enable (``wire7067/A``), which the fanout limit mended.
- ``make checks``: CHECKS FAIL on ``check-guard-bands`` alone; four-state, both scan flushes, the flat
  check in both modes, the IR sum and the floorplan figures pass (``checks.txt``). ``make checks-b``
  the same (``checks_b.txt``).
- Flat window, the specification's band of 10 ps (section Margins): setup +14.3 ps at SS (revision B
  +15.2 ps), hold +30.7 ps at FF (revision B +29.3 ps) at the partitions' boundary; met at both
  revisions (T16: +2.1 ps; revision B -5.6 ps).
- Guard bands missed in the run: the top's slew at SS, 305.6 ps on ``wire7008/A`` (95.5% against
  95%) at both revisions, and ``clk_ring`` skew, 91.5 ps at SS and 91.7 ps at FF (revision B 89.9 and
  90.2 ps); ``clk_link`` insertion 585.5 ps (revision B 591.5 ps) printed LISTED. With the
  ``clk_ring`` listing added to ``scripts/guard_bands.toml`` after the run, the same script on the
  same reports misses the top's slew band alone (``guard_bands_relisted.txt``).
- ``make handoff``: every folder written (411 s), pin checks and read-back passing. ``make signoff``
  took 14,424 s in all and ended with ``checks`` and ``checks-b`` failed.

Clocks
------

``clk_ring`` at SS on sign-off's extraction (flat, every register; ``doc/gen/gate_front_fit.py``'s
inputs of T16 for the comparison): the error log's gates' register means run from 440.0 ps
(``gen_entry[24]``) to 475.8 ps (``gen_entry[22]``), 35.8 ps apart (T16: 58.5 ps), and entries 0 to 3
now sit at 457.1 to 459.8 ps, beside the gates' median of 456.3 ps; the top's 2,682 registers span
436.2 to 479.4 ps (T16: 435.6 to 501.8 ps). The partitions' registers span 444.0 to 527.7 ps: P0, P3
and P5 about 20 ps after P1, P2 and P4 (pins 385.0, 388.2, 388.8 against 370.2 to 373.3 ps), and
inside each partition 59.6 ps (R11's own tree, 59.8 to 119.4 ps in its view; R9's 78.8 to 108.0 ps).
The block's skew, 91.5 ps, now runs from the top's earliest gate to P5's latest register: the top's
spread came down, the partition's own ``clk_ring`` tree spread went up.

``clk_link`` insertion at SS: 541.7 to 585.5 ps (T16: 548.7 to 592.1 ps), partitions' pins 371.1 to
380.8 ps; R11's tree 170.5 to 234.4 ps in the partition alone (R9 174.2 to 238.7 ps).

The top's slew band
-------------------

``wire7008`` is the first repeater of the return of P0's ``scan_out[5]`` along the south strip. Its
input net runs 97 um from P0's pin to the repeater, and the partition's output drives it alone:
305.6 ps at SS on sign-off's extraction, where the route stage's repair, at a 25% margin on global
route estimates, saw no miss. The ECO's buffers over 95% of the limit (T16, the first attempt)
failed detailed placement with the scan enable's 151 pins; the fanout limit (this run, the second)
mended those. This net is open for a third attempt at the route stage: a buffer beside each
partition output whose top net is long.
