T14: the top on a grid within the deck
======================================

Command ``make TOP_DIR=$PWD/build/t14_top TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds -o ... final-top`` from T11's synthesis, floorplan
and pins, on the flow of commit 0cd02a8, copied to ``build/d2d_top``; ``make final-top-b`` there.
Then ``signoff run signoff/d2d_top.toml --record -j 6`` and ``signoff run signoff/d2d_top_b.toml
--record -j 6`` side by side, and the flat check on each run's parasitics (``make
check-flat-timing`` with ``checks_build=build/checks``, and with revision B's sign-off folders and
``checks_build=build/checks_b``). Report excerpts: ``t14_top_route/``.

Tool lines
----------

``t14_top_route/clock_arrival.txt`` (the flow's extraction)::

  SS clk_link  partition pins, late: 378.0 377.3 382.5 380.9 383.2 383.2
  SS clk_ring  the top's 2682 registers: earliest 382.7, latest 510.2, mean late 484.4
  FF clk_link  partition pins, late: 281.8 280.7 285.8 284.2 287.1 287.1

``t14_top_route/flat_check.txt``::

  SS_func: clk_link: 58195 registers at SS, insertion 569.7 to 605.1 ps, skew 35.4 ps; latest gen_chan[4].u_chan/u_reset_link/u_first/CLK
  SS_func: clk_link: partition clock pins at SS 378.4 377.7 382.9 381.3 383.6 383.7 ps (first cell inside), spread 5.9 ps
  SS_func: clk_ring: 4332 registers at SS, insertion 445.8 to 510.2 ps, skew 64.4 ps
  SS_func: MISS boundary setup slack -14.2 ps (SS func)
  FF_func: clk_link: 58195 registers at FF, insertion 390.7 to 427.4 ps, skew 36.7 ps
  FF_func: clk_ring: 4332 registers at FF, insertion 289.6 to 348.5 ps, skew 58.9 ps
  FF_func: FLAT TIMING PASS: FF func

Sign-off of both configurations (the same database)::

  FAIL  electrical   fail slew/func/FF: 4 pins over; worst u_err_log.gen_entry[17].entry_q[48]$_SDFF_PP0_/SE 0.3211 ns (at most 0.32)
  FAIL  slack        fail hold/func/FF: -0.002837 ns (at least 0), scan_in[17] to u_err_log.gen_entry[0].entry_q[18]$_SDFF_PP0_/SI
  PASS  ir           (d2d_top_b: 1.80% VDD, 1.83% VSS, each partition at its own run's 70.93 mW)

Diagnosis
---------

The distribution holds every clock target but insertion. The partitions' pins of each clock lie
within 6 ps (``clk_link``) and 18 ps (``clk_ring``) at both corners; skew is 35 to 37 ps for
``clk_link`` and 59 to 64 ps for ``clk_ring``. ``clk_link`` reaches its latest register, P4's
reset synchronizer, at 605.1 ps: 383.7 ps to the pin, which is about 917 um of wire from the
block's corner at 13.1 ohm/um in the extraction, and 221.4 ps inside the partition. The flat
check also finds ``fab_rx_ready`` into each partition's ``u_rx_check/out_read_q`` 7.0 to 14.2 ps
short of setup at SS: the partition closes its inputs against the top's budget plus 60 ps, and the
top's port buffer and two or three hold buffers, which FF hold asks for on every partition's
inputs now that no partition's clock is early, take 79 ps at SS. Sign-off of the top, on the
partitions' views, misses hold on one top scan input by 2.8 ps and slew on four SE pins of the
error log by 1.1 ps.

Fix that followed
-----------------

The ECO stage on the routed database (``flow/d2d_top/eco.tcl``, ``make eco-top``)
reads sign-off's own tables of both runs, puts a BUFx2 in front of the hold endpoint and a
BUFx12f in front of the four SE pins, and routes incrementally. In ``build/t14e_top`` (a copy of
the signed database) the detailed router stopped each time with ``[ERROR DRT-1231] Pin
u_err_log.gen_entry\[3\].entry_q\[36\]$_SDFF_PP0_/SE does not have access point``, on a flop
that the ECO does not touch: with all fillers placed again, with fillers removed only within 4 um
of the new cells, and with the slew buffer midway and three quarters of the way to its loads;
clearing that pin's net's wires and routing again stopped on the same pin. The fourth variant
(commit 1c80962) clears the wires of every signal net with a pin on a cell within 3 um of the named
pin, 273 nets here; the router then routed with no violation (``make eco-top`` in
``build/t14e_top``, 21 minutes). Sign-off of the ECO's database, ``signoff run
signoff/d2d_top.toml -D top_build=build/t14e_top --record`` and the same for
``signoff/d2d_top_b.toml``, ends SIGNOFF PASS with 29 and 30 checks passed
(``signoff_summary_eco.txt``, ``signoff_summary_eco_b.txt``). The flat check's two misses stand
in ``signoff/pending``.
