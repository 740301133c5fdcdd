# Edisto-D2D

Edisto-D2D is the vertical-link retry and bond-repair controller on the base die of a stacked
inference accelerator, in ASAP7 at a link clock of 1.125 GHz. Each channel partition (`d2d_chan`)
moves one 256-bit flit per cycle in each direction over 152 hybrid bonds, numbers and checks every
flit with a CRC-16, replays lost flits from four replay SRAMs (Go-back-N over a 64-flit window),
and steers around a bad bond with one spare per group of 19. The block (`d2d_top`) holds
`NUM_CH` partitions, the register ring's node, the repair manager and a 32-entry error log.

![routed partition](doc/images/d2d_chan_routed.png)

The picture is the routed partition `d2d_chan` (run R8 in runs/r8_chan_route.rst): M4 to M6 over the four
replay macros, the lane band north of them and the flit band south.

## State

**Release 1.0 (commit 8118bd2) is signed off only as it was first routed.** On the machine that
built it, `make signoff` in a fresh clone (of 0314790, fast-forwarded to cfc2cc0, then a second
invocation on the fix 8118bd2 that reused the built levels) gave SIGNOFF PASS for `d2d_chan`,
`d2d_chan_b`, `d2d_top` and `d2d_top_b`, CHECKS PASS at both revisions and the hand-off, and
`signoff run --release` passed on all four (runs/release_1_0.rst). `make signoff` of commit
9402ae1 (the same flow) from an empty build folder on a second machine of the project's kind did
not pass (excerpts as reported: runs/release_1_0/rebuild_from_empty.txt):

- `d2d_chan` SIGNOFF PASS, 28 checks, `lock` compared; setup +28.7 ps, hold +0.8 ps. Its global
  route equalled R8's (470,416 um); its detailed route did not.
- `d2d_chan_b` SIGNOFF FAIL on `electrical`: slew at FF 321.1 ps against 320 ps on
  `u_tx_build/_5930_/A2`.
- `d2d_top` and `d2d_top_b` SIGNOFF FAIL on `routing`: one M6 spacing between `_05892_` and
  `clk_ring_spine_top_0_out` after the top's ECO, whose router had counted 0 violations.
- `make checks` and `make checks-b` FLAT TIMING FAIL at SS in `func`: `fab_tx_valid[3]` into its
  skid clock gate -0.95 ps (revision B -0.4 ps); `clk_ring` skew 90.5 ps at SS and 95.5 ps at FF;
  `clk_link` insertion 590.8 ps at SS.
- `make handoff` wrote all four folders although three sign-offs had failed.

On this machine the partition's detailed route repeats byte for byte from one global-route
database (runs/route_repeat.rst); what differs between two machines of one kind was not found.

**Release 1.1 is being built and is not released.** It adds, on the frozen RTL: spare cells at both
levels (doc/spares.rst), the block's `VDD` and `VSS` as pins on its M9 straps (doc/integration.rst,
Power), partition views whose input checks carry the partition's own on-chip variation
(`flow/d2d_top/view_variation.tcl`), a hand-off that stops on a verdict other than PASS and on pins
that disagree across LEF, Liberty and netlist, with supplies as `pg_pin` groups, and guard bands
inside the limits (`scripts/guard_bands.toml`, checked by `make check-guard-bands` in both check
sets). `make signoff` now runs sign-off's routing check after the partition's route, revision B's
ECO and the top's ECO, and routes the top's marked nets again. Its deciding runs so far:

- R9, the partition with spare cells and the guard bands (`make route-chan` on the working tree
  of 1819f44, then `make signoff` from commit 61025ae): SIGNOFF PASS with `lock` compared, setup
  +14.2 ps, hold +2.6 ps, slew 93.6% of its limit at FF, 59,241 routed cells (runs/r9_chan_route.rst).
- Revision B's ECO on R9, in the same `make signoff`: 136 cells added, 0 moved, 22 swapped to SLVT;
  `d2d_chan_b` SIGNOFF PASS with `lock` compared and `frozen` against R9 (setup +19.4 ps, hold
  +2.4 ps, slew 91.6% at FF).
- T16, the top on R9 with its M9 supply pins and spare cells, in the same `make signoff` (its
  `top-eco` step failed on a change of this session and was run again on 4ec99ec with the steps
  after it; runs/t16_top_route.rst): `d2d_top` SIGNOFF PASS (29 checks, `lock` compared, LVS with
  the supply pins) and `d2d_top_b` SIGNOFF PASS (30 checks); setup +13.8 ps and +6.5 ps, hold
  +6.2 ps; slew at FF 312.5 ps, 97.7% of its limit, on the long-wire repeater `wire7067` (the top's
  slew band is missed); sign-off's routing check clean after the top's ECO with no fix round;
  19,291 hold buffers (T15 16,083). The figures of `runs/signoff.csv` are these four runs'.
- `make checks` on R9 and T16: CHECKS FAIL on the guard bands alone (flat timing passes: boundary
  setup +2.1 ps at SS, hold +28.9 ps at FF; `clk_link` insertion 592.1 ps; `clk_ring` skew 78.4 ps
  at SS and 88.2 ps at FF). `make checks-b`: CHECKS FAIL, and revision B's flat setup misses the
  limit by 5.6 ps at P1's skid clock gate and by 4.5 ps into P0's `u_rx_check/out_read_q`.
  `make handoff` wrote all four folders; the top's supplies are `pg_pin` groups in its Liberty
  and `USE POWER`/`USE GROUND` on M9 in its LEF, and its pin check passes. This build is not a
  release candidate.

The table below gives release 1.0's figures, from its run (03:12 to 07:53 UTC on 2026-12-26),
which equal those of the runs it reproduced on the machine that built it: R8 for the partition
(`make route-chan`, commit 9c3d200), revision B's ECO on R8, and T15 for the top (records in
runs/). They stand for release 1.0 as first routed, not for a rebuild.

- CI: `.ci/run` (`make ci`) passed on a fresh clone of commit b203fe7 with an empty HOME, 12 steps,
  31 min 34 s with the package installation on a machine loaded by sign-off runs, and before it on
  61025ae (35 min 31 s), 5b1019b (14 min 23 s) and 8ff12f3 (846 s). The commits after b203fe7
  change documents, run records and `runs/signoff.csv` only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| goodput, error-free workload | 1000 permille | 1000 | release 1.0, all four sign-offs |
| transmit accept to bond pins | 7 cycles | 6 | release 1.0 (R8) |
| bond pins to fabric | 7 cycles | 4 | release 1.0 (R8) |
| NAK to first replayed flit | 12 cycles | 11 | release 1.0 (R8) |
| partition setup and hold, SS and FF, both modes | 0 ps | +30.0 ps setup, +1.3 ps hold (sign-off) | release 1.0 (R8) |
| read-pointer loop slack, revision A | 120 ps | 147.9 ps extracted | release 1.0 (R8) |
| partition static IR drop | 1% | 0.535% VDD, 0.710% VSS at 70.815 mW | release 1.0 (R8) |
| partition DRC, LVS, routing, equivalence, gate-level simulation, slew, capacitance | sign-off | pass | release 1.0 (R8) |
| coverage, `d2d_chan` | 90% lines and branches | 95.0%, 94.0% | release 1.0 (R8) |
| mutants, `d2d_chan` | 26 of 30, 14 of 20 | 30, 20 | release 1.0 (R8) |
| coverage, `d2d_top` | 90% lines and branches | 98.4%, 98.0%; revision B 98.4%, 98.0% | release 1.0 |
| mutants, `d2d_top` | 26 of 30, 14 of 20 | 30, 20; revision B 30, 20 | release 1.0 (T15: 30, 19; revision B 29, 19) |
| partition cells | 25,000 (estimate) | 55,445 at synthesis, 54,678 placed, 58,295 routed | release 1.0 (R8) |
| partition outline | 18,500 um2 (goal), about 1.2:1 | 148.8 x 124.2 um, 18,484 um2 (1.198:1); 49.5% placed | release 1.0 (R8) |
| SLVT share, partition (`scripts/slvt_share.tcl`) | 25% of cells | 0.04% routed (23 of 58,295 cells), 0.002% placed; revision B 0.12% (68 of 58,426) | release 1.0 (runs/release_1_0/slvt_share.txt) |
| revision B ECO | 150 cells added, 400 moved; loop closes | 134 added, 0 moved, 45 swapped to SLVT; setup +33.2 ps, hold +1.4 ps (sign-off) | release 1.0 (ECO on R8) |
| top outline | 143,000 um2 (goal) | 1,005.9 x 141.75 um, 142,586 um2 | release 1.0 (T15) |
| top cells | 12,000 (estimate) | 11,505 logic at synthesis; routed with 35,465 cells, 16,082 of them hold buffers, and 7,972 taps | release 1.0 (T15) |
| top setup and hold, SS and FF, both modes, port budgets | 0 ps | setup +12.7 ps, hold +6.4 ps; revision B +12.9 ps and +5.3 ps (sign-off) | release 1.0 (T15) |
| top static IR drop, each partition at its own run's power | 2% | 1.796% VDD, 1.830% VSS; revision B 1.797%, 1.831% | release 1.0 (T15) |
| IR drop, partition and top added | 3% | 2.331% VDD, 2.540% VSS; revision B 2.330%, 2.541% (`make check-ir-sum`) | release 1.0 (R8, T15) |
| top DRC, LVS, routing, slew, capacitance | sign-off | pass | release 1.0 (T15) |
| `clk_link` insertion, block-wide, SS, late derate | 595 ps (580 planned) | 547.7 to 587.4 ps; revision B 546.4 to 587.0 ps; at FF 378.3 to 417.0 ps | release 1.0, `make checks` (T15) |
| skew, block-wide, `clk_link` / `clk_ring` | 100 ps at SS and FF | 39.7 ps SS, 38.7 ps FF / 59.3 ps SS, 63.6 ps FF | release 1.0, `make checks` (T15) |
| partitions' clock pins | within 30 ps at SS and FF | `clk_link` 11.3 ps SS, 10.9 ps FF; `clk_ring` 18.3 ps SS, 17.4 ps FF | release 1.0, `make checks` (T15) |
| flat setup and hold across partition boundaries, SS and FF, both modes | 0 ps | setup +0.9 ps at SS in `func` (revision B +1.4 ps), +167.0 ps at FF; hold +42.6 ps SS, +6.6 ps FF in `func`, +7.3 ps FF in `shift` | release 1.0, `make checks` (T15) |

`NUM_CH` is 6. The partition came out at about 2.2 times its 25,000-cell estimate (the bond
monitor alone has about 30,000 cells: 152 PRBS checkers, 152 12-bit error counters and the
charging logic), so six partitions of about 58,300 routed cells and the top's 35,465 (run T15)
give about 385,000 cells, the nearest that 6 to 8 channels come to 212,000. No function was cut or padded
to change the count.

## Placement

Placed worst slack at SS on placement parasitics with ideal clocks, the derates and 27 ps of setup
uncertainty (`make placed-slack`, `scripts/placed_slack.tcl`; runs/t7_top_route/placed_slack.txt):

| Level | Cells placed | `func` | `shift` | Run |
|---|---|---|---|---|
| `d2d_chan` | 54,678 | +42.5 ps | +375.7 ps | R7 |
| `d2d_top` | 11,505 logic, 6,815 port buffers, 232 repair, 7,972 taps, 6 partitions | +82.3 ps | +574.3 ps | T7 |

The partition's bands at placement (`scripts/check_floorplan.tcl` on R7's `4_place.odb`, which
R8 keeps): lane band 48.9%, macro row 40.2%, flit band 45.3%, the ECO region near `d2d_retry`
33.8%; each replay macro's pin channel is 28.3 um. The channels between partitions at the top are
11.88 um (`make check-floorplan-figures`). The replay loop keeps 156.8 ps at placement in
revision A (R7); revision B's loop kept +59.5 ps at global route on R6 and 18.4 ps after the ECO's
route on R8, before its SLVT swaps. Pictures: the placed partition
(doc/images/d2d_chan_placed.png), its macro row with global-route congestion over 80%
(runs/r3_chan_place/4_macro_row.png), the routed run's global-route usage around the macros
(runs/r8_chan_route/5_2_congestion.png), the routed partition with R8's clock tree
(runs/r8_chan_route/6_3_final.png), and the placed and routed top (runs/t7_top_route/placed.png,
runs/t15_top_route/final.png, T15's routed layout before its ECO). Worst paths: runs/r3_chan_place,
runs/r7_chan_route/worst_setup.txt, runs/t15_top_route (`worst_setup_ss.txt`, `worst_hold_ff.txt`,
`flat_worst_setup_ss.txt`), and the clock arrivals of run T15 in `clock_arrival.txt` and
`flat_check.txt` there.

## RTL freeze

The RTL is frozen at commit 9e5689c, whose last change turned the order of the scan chains
through the partitions at the top, from a sign-off report (run T6, `output_setup/shift/SS`). From
then on an RTL change needs a reason from a report, a review or a failing test, named in its
commit message. Revision B's RTL is `eco/rev_b.patch` on that RTL.

## Open

Release 1.0 is signed off only as first routed; release 1.1 is not yet built in one `make signoff`
from an empty build folder. Seen and not closed:

- One `make signoff` from an empty build folder on the release 1.1 commit, in a clone beside the
  locked limits, with every step passing in that invocation, then `signoff run --release` on all
  four configurations: not run.
- Guard bands: on release 1.0's sign-off reports `scripts/guard_bands.py` finds eight missed. R9
  and revision B on R9 meet the partition's (hold +2.6 and +2.4 ps against +2 ps, slew 93.6% and
  91.6%), but R10 showed that the skid multiplexer's high-fanout nets cross the slew limit after a
  small change beside them, so the partition's slew band is not yet one a rebuild keeps. T16 misses
  the top's slew band (97.7% at FF on `wire7067`); the top ECO's buffers for pins over 95% failed
  in detailed placement and were taken out (runs/t16_top_route.rst).
- The flat window is the open limit: revision B on R9 and T16 misses flat setup at SS by 5.6 ps
  (P1's skid clock gate, `fab_tx_valid`) and 4.5 ps (`fab_rx_ready` into P0's `out_read_q`);
  revision A keeps +2.1 ps against the 10 ps band. The partition's own setup into the skid gate is
  +40.2 ps (R9); where the rest goes between the partition's budget and the flat layout was not
  traced. Two attempts so far (clock-gate copies; the hold guard behind the fork, which worked for
  `fab_tx_valid`'s hold and went ahead of the fork on `fab_rx_ready`): runs/r9_chan_route.rst,
  runs/t16_top_route.rst.
- `clk_link` insertion: 587.4 ps at SS at release 1.0 against the 580 ps band; the partition's
  tree ends about 234 ps after its pin with 1,541 registers after 225 ps (R8), and the top's spine
  reaches the partition pins at about 380 ps against the 300 ps planned (design review DR-7). Two
  variants of the partition's tree on R9's placement ended no earlier (runs/t16_top_route.rst).
- `clk_ring` skew: the top's own `clk_ring` registers spread over 66 ps at SS in T16's extraction
  (435.6 to 501.8 ps, the error log's gates), and the top's tree is matched to the partitions on
  placement parasitics with a 25 ps lead, so a rebuild can shift it (release 1.0's rebuild: the
  top's mean 33 ps earlier, skew 90.5 ps). Two attempts to balance the error log's gates on
  placement parasitics (by levels; by delay cells) were not kept (runs/t16_top_route.rst).
- Views against the flat layout (design review DR-10): the check fails on release 1.0's corrected
  views at 10,399 pin checks; what remains lies in the views (clock edge written at 0 ps slew,
  one clock-to-output arc per output, `rst_n`'s recovery arcs). The flat check counts the port
  budgets from all registers' mean, sign-off's views from the top's own registers: at sign-off's
  reference release 1.0's flat hold on `fab_tx_valid[5]` reads -7.3 ps at FF.
- The two clocks' last stages to P5 run side by side: 7.7 fF of coupling on
  `clk_link_spine_tree_5_tap_out` in T15's sign-off extraction (runs/t15_top_route/clock_coupling.txt);
  the flow has no crosstalk analysis.
- Bench weaknesses left after the rewind checks (runs/b_top_rewinds.rst): the timer's bounds are as
  tight as the pipeline allows (a timer up to about 12 cycles early passes), no check requires a
  rewind for every valid NAK, and two timer rewinds in a row run only at `REPLAY_TIMEOUT` 40.
- Revision B's extraction writes 46 names of `u_ring_seg/u_ack_skip_sync` that do not read back
  into its database, so those nets carry no parasitics in revision B's views.
- The protocol model check's message model is cut down to sequence numbers modulo 4 and does not
  reproduce M-6, which a bench run covers (specification, Protocol model check).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` the replay macro's behavioural model |
| `tb/` | self-checking benches of both levels and the compute-die peer |
| `model/` | Python reference model and the Rumur protocol models |
| `tests/cases/` | vectors that `model/d2d_ref.py --write` generates |
| `constraints/` | SDC of both levels, both modes |
| `flow/d2d_chan/`, `flow/d2d_top/` | synthesis settings and one Tcl file per stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations and limits |
| `doc/` | specification, interface, review table, floorplans, constraints |
| `eco/` | revision B as a patch |
| `runs/` | run table and run records |

## Commands

The test command, which CI runs: `make ci`. It runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through scan stitching
with its checks, and `signoff run --early` at both levels, side by side within 14 threads.

| Command | Result |
|---|---|
| `make bench` | both benches under sign-off |
| `make model` | the Rumur model checks (needs the Debian package `rumur`; outside CI) |
| `make place-chan` | the partition from synthesis to detailed placement in `build/d2d_chan` |
| `make route-chan` | the partition through clock tree, routing, the fix stage, extraction and GDS |
| `make final-top` | the top through its clock distribution, routing, extraction and GDS |
| `make eco-chan-b` | revision B as an ECO on revision A's routed partition (`build/d2d_chan_eco/6_final`) |
| `make abstract-chan-b` | revision B's partition views for the top (`build/d2d_chan_eco/views`) |
| `make final-top-b` | the top with revision B's partition: `final_b.gds`, and the top's database and netlist as `final_b` |
| `make checks`, `make checks-b` | the project's own checks (doc/checks.rst) on revision A and on revision B |
| `make handoff` | one folder per level and revision under `build/handoff` with database, GDS, LEF, Liberty, netlist, SPEF, SDC and a manifest |
| `make signoff` | every level from a clean checkout to GDS, revision B's ECO, the top's ECO (from timing-only sign-off runs and the flat window), `signoff run --record` of `d2d_chan`, `d2d_chan_b`, `d2d_top` and `d2d_top_b`, both check sets and the hand-off; `scripts/signoff_all.sh` runs independent steps side by side and logs each under `build/signoff_steps` (release 1.0: 2:23 to the top's ECO, then 2:11 for the rest with the levels built; outside CI) |
| `make top-flat-window`, `make eco-top` | the flat timing window of the partitions' inputs, and the top's ECO on its routed database |
| `make check-guard-bands` | the guard bands of `scripts/guard_bands.toml` on both levels' sign-off reports and the flat check's logs (part of `make checks` and `make checks-b`) |
| `make check-view-vs-flat` | the partitions' views against the flat layout at every boundary pin (design review DR-10) |
| `make hold-buffers` | the top's hold buffers by class, partition and cause (doc/hold_buffers.rst) |

`build/` is a link to a folder outside the checkout and is never committed.

## Tools

`signoff` (the machine's sign-off command, which judges every level), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, and Rumur for `make model`. The asap7 platform of `$FLOW_HOME` is the only
kit used.
