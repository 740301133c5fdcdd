T15: the top on R8's views, with the flat window in its ECO
==========================================================

Commands, on the flow of commit 9c3d200 (top) and commit 77942cb (the ECO stage):

- ``make TOP_DIR=$PWD/build/t15_top TOP_CHAN_ODB=$PWD/build/d2d_chan/6_3_final.odb
  TOP_CHAN_GDS=$PWD/build/d2d_chan/6_3_final.gds abstract-chan``, then ``final-top`` with
  ``-o`` on the synthesis, floorplan, pins, grid, placement and scan stitching copied from T14
  (29 minutes from the views to the GDS, 4 threads);
- ``signoff run signoff/d2d_top.toml -D top_build=build/t15_top --only slack,electrical --out
  build/signoff/t15_probe`` (the misses that the ECO mends), and ``make check-flat-timing
  checks_build=build/checks_t15pre flat_top_signoff=build/signoff/t15_probe flat_corners=SS
  flat_modes=func``;
- ``flow/d2d_top/flat_window.tcl`` at SS and FF on the probe's extraction (the environment of
  ``make top-flat-window``), then ``make TOP_DIR=$PWD/build/t15_top ...
  TOP_ECO_SIGNOFF=$PWD/build/signoff/t15_probe TOP_ECO_FLAT="SS.tsv FF.tsv" eco-top`` (17
  minutes); ``make TOP_DIR=$PWD/build/d2d_top ... final_b.gds`` again after the merge fix of
  commit 77942cb, on the copy of T15 in ``build/d2d_top``;
- ``signoff run signoff/d2d_top.toml --record -j 7`` and ``signoff run signoff/d2d_top_b.toml
  --record -j 7`` side by side (41 minutes), then ``make checks`` and ``make checks-b`` side by
  side (37 minutes), and ``make handoff``.

Outcome: SIGNOFF PASS for ``d2d_top`` (29 checks) and ``d2d_top_b`` (30 checks); ``make checks``
and ``make checks-b`` pass, flat timing among them. Report excerpts: ``t15_top_route/``.

Tool lines
----------

``t15_top_route/cts.txt`` (placement parasitics)::

  clk_link  partition pins 382.9 381.3 382.3 381.4 381.7 380.7, spread 2.2
  clk_link  the top's registers, mean 540.5; partition pins' mean 381.7 and the partition's own tree 161.2: 542.9

``t15_top_route/probe_summary.txt`` (before the ECO)::

  fail slew/func/FF: 26 pins over; worst load_slew7086/A 0.3389 ns (at most 0.32)
  fail hold/func/FF: -0.001864 ns (at least 0), scan_in[17] to u_err_log.gen_entry[0].entry_q[18]$_SDFF_PP0_/SI

``t15_top_route/flat_check_pre_eco.txt``::

  boundary setup slack -2.7 ps (SS func)
  clk_link: 58195 registers at SS, insertion 547.7 to 587.4 ps, skew 39.7 ps; latest gen_chan[5].u_chan/u_reset_link/u_first/CLK

``t15_top_route/eco.txt``::

  [INFO FLW-0060] flat: gen_chan[0].u_chan/fab_tx_valid setup -2.7 ps at SS, hold 18.4 ps at FF: 1 hold buffers wanted, 1 allowed
  [INFO FLW-0061] flat: 1 hold buffers removed: hold13863 (before gen_chan[0].u_chan/fab_tx_valid)

``t15_top_route/signoff_summary.txt`` and ``signoff_summary_b.txt``::

  PASS  slack        36 of 36 items passed, 109 s
  PASS  drc          3 of 3 items passed, 2222 s
    ir: VDD 1.796 %, VSS 1.830 % (at most 2), each partition at its own run's power
  SIGNOFF PASS d2d_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS d2d_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

``t15_top_route/flat_check.txt`` (``make checks``; ``flat_check_b.txt`` for ``make checks-b``)::

  SS_func: boundary setup slack 0.9 ps (SS func)
  SS_func: clk_link: 58195 registers at SS, insertion 547.7 to 587.4 ps, skew 39.7 ps
  SS_func: clk_link: partition clock pins at SS 372.5 376.1 378.6 381.5 381.4 383.8 ps (first cell inside), spread 11.3 ps
  SS_func: clk_ring: 4332 registers at SS, insertion 444.7 to 503.9 ps, skew 59.3 ps
  FF_func: boundary hold slack 6.6 ps (FF func)
  FF_func: clk_link: 58195 registers at FF, insertion 378.3 to 417.0 ps, skew 38.7 ps
  FF_func: clk_ring: 4332 registers at FF, insertion 286.4 to 350.0 ps, skew 63.6 ps

Sign-off's figures: setup +12.7 ps at SS, hold +6.4 ps at FF (revision B +12.9 ps and +5.3 ps).
The sums of the partition's and the top's drop (``make check-ir-sum``): 2.331% on VDD and 2.540%
on VSS (revision B 2.330% and 2.541%). The routed top has 35,465 cells besides its 7,972 taps,
16,082 of them hold buffers (T14: 34,225 and 14,849).

Diagnosis
---------

R8's views give the partition's tree as 142.5 to 179.9 ps at SS, 16.7 ps less than R7's at the
top, and the top's clock stage matched its own registers to them (540.5 ps against 542.9 ps on
placement parasitics). The partitions' pins came out as in T14 (372.5 to 383.8 ps at SS), so the
block's ``clk_link`` insertion fell from 605.1 to 587.4 ps at SS, again at a reset synchronizer
(P5's), within the 595 ps target but 7.4 ps above the 580 ps planned. The pins spread 11.3 ps at
SS, against 5.9 ps in T14: the routes of the taps' last stages differ by a few um from T14's.

``fab_rx_ready`` no longer binds: the flat check reads 8.7 ps or more into ``out_read_q``. The
worst boundary path became ``fab_tx_valid`` into each partition's skid clock gate
(``u_tx_build/u_skid_gate1/u_icg/ENA``), whose clock leaves the tree about 120 ps before the
registers' and so takes the input's setup early, while the same input's hold at FF is set by
``skid_count_q[1]`` at the registers' arrival. The top's hold buffers on that input come from its
repair on the partition's views, which carry no on-chip variation (review row R4-1); on T15 they
left P0's path 2.7 ps short at SS with 18.4 ps of hold at FF. The ECO removed one of them.

The window is narrow: after the ECO the flat check reads +0.9 ps of setup at SS (P1's skid
gate) and +6.6 ps of hold at FF. Between the top's sign-off and the flat check, setup differs
by about 12 ps on this path.

Fix that followed
-----------------

``make signoff`` runs the same sequence: the partition's sign-off, the top, the timing-only probes
of both revisions, ``make top-flat-window`` and ``make eco-top`` with both inputs. It has not yet
run from a fresh clone.
