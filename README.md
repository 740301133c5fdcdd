# Edisto-D2D

Edisto-D2D is the vertical-link retry and bond-repair controller on the base die of a stacked
inference accelerator, in ASAP7 at a link clock of 1.125 GHz. Each channel partition (`d2d_chan`)
moves one 256-bit flit per cycle in each direction over 152 hybrid bonds, numbers and checks every
flit with a CRC-16, replays lost flits from four replay SRAMs (Go-back-N over a 64-flit window),
and steers around a bad bond with one spare per group of 19. The block (`d2d_top`) holds
`NUM_CH` = 6 partitions, the register ring's node, the repair manager and a 32-entry error log.

![routed partition](doc/images/d2d_chan_routed.png)

Release 1.0's routed partition `d2d_chan`, as run R8 made it (`make route-chan`, commit 9c3d200;
runs/r8_chan_route/6_3_final.png); release 1.0's routed DEF equals R8's. M4 to M6 over the four
replay macros, the lane band north of them and the flit band south.

## Signed off

**Release 1.0 builds from commit 8118bd2 and is signed off only as it was first routed.** Run
"Release 1.0" (runs/release_1_0.rst): `make signoff` in a fresh clone (0314790, fast-forwarded to
cfc2cc0, then again on 8118bd2 with the built levels) gave SIGNOFF PASS for `d2d_chan`,
`d2d_chan_b`, `d2d_top` and `d2d_top_b`, CHECKS PASS at both revisions and the hand-off, and
`signoff run --release` passed on all four. `make signoff` of 9402ae1 (the same flow) from an empty
build folder on a second machine of the project's kind failed, as reported in
runs/release_1_0/rebuild_from_empty.txt:

- `d2d_chan` SIGNOFF PASS, setup +28.7 ps, hold +0.8 ps; R8's global route (470,416 um), another detailed route.
- `d2d_chan_b` SIGNOFF FAIL on `electrical`: slew at FF 321.1 ps against 320 ps on `u_tx_build/_5930_/A2`.
- `d2d_top`, `d2d_top_b` SIGNOFF FAIL on `routing`: one M6 spacing after the top's ECO, whose router counted 0.
- `make checks`, `make checks-b` FLAT TIMING FAIL at SS: -0.95 ps into `fab_tx_valid[3]`'s skid clock gate (revision B -0.4 ps); `clk_ring` skew 90.5 ps SS, 95.5 ps FF; `clk_link` insertion 590.8 ps SS.
- `make handoff` wrote all four folders although three sign-offs had failed.

**Release 1.1 is not released.** Its latest build, T19 (runs/release_1_1.rst, Build of T19;
runs/r12_chan_route.rst; runs/t19_top_route.rst), is `make signoff` on commit 02bbb52 in the main
build folder. Its later steps ran as separate commands in the script's order on 7457fac. It did not start from an
empty build folder: the partition R12 and the top's route are those of the build of R12 and T18
(flow of c54315d), whose inputs are unchanged. Every sign-off passed:

- `d2d_chan` (R12) SIGNOFF PASS, `lock` compared: setup +11.3 ps, hold +3.6 ps, slew 89.4% of its limit.
- `d2d_chan_b` SIGNOFF PASS: revision B's ECO on R12 with the revised leaf rule, 132 cells added, 0 moved. Clock slew 48.1 ps at TT (the first ECO on R12 read 61.2 ps), setup +14.0 ps, hold +3.7 ps. Its first run in the build failed only on a stale pending row, removed before the second run.
- `d2d_top` SIGNOFF PASS: setup +5.7 ps, hold +6.6 ps, slew 277.3 ps at SS (86.7%). `d2d_top_b` SIGNOFF PASS: setup +9.1 ps, hold +6.6 ps. The top's final database is T18's byte for byte. The ECO step had first run on T18's ECO result and undone it; since 7457fac it restarts from the routed database.
- `make checks` and `make checks-b` CHECKS PASS. Every guard band is met or listed: `clk_ring` skew 61.2 / 79.6 ps at revision A and 61.5 / 79.8 ps at revision B, against 80 ps. `clk_link` insertion 587.0 and 588.1 ps is listed against 580 ps, with 595 ps locked. The flat window is +12.3 / +24.6 ps and +14.7 / +23.3 ps.
- `make check-view-vs-flat`: 5,698 pin checks fail, the views at most 2.2 ps easier than flat (listed).
- `make handoff` wrote all four folders (378 s); no file of an earlier build is left in `build/handoff`.

CI (`.ci/run`) passed on a fresh clone of 7457fac (55 min 32 s, beside the build). The commits after
7457fac change run records, documents and `signoff/pending`.

Release 1.1 adds spare cells, the block's `VDD` and `VSS` pins on M9, partition views with on-chip
variation, a hand-off that stops on a verdict other than PASS, guard bands inside the limits, and
sign-off's routing check after each route and ECO in `make signoff`.

## Targets

Figures of run "Release 1.0" (commit 8118bd2, 2026-12-26), equal to those of R8 (commit 9c3d200),
revision B's ECO on R8 and T15; they stand for release 1.0 as first routed, not for a rebuild. The
partition is about 2.2 times its cell estimate; no function was cut or padded to change the count
(runs/release_1_0.rst, Cell count).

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

## Open

Each figure names its run; the full items are in runs/release_1_1.rst and signoff/pending.

- Release 1.1 in one `make signoff` from an empty build folder in a clone beside the locked limits, then `signoff run --release` on all four: not run. It comes next, on 7457fac or a commit after it that changes only documents.
- `clk_link` insertion 587.0 ps at SS (T18, T19), revision B 588.1 ps (T19), stays listed in `scripts/guard_bands.toml` after three attempts (580 ps band, 595 ps locked). `clk_ring` skew meets its band with 0.4 ps to spare at FF (revision B 0.2 ps), and its listing stays.
- Views against the flat layout (DR-10): `make check-view-vs-flat` on T18 and T19, the first builds with the new view writing, fails 5,698 pin checks, the views at most 2.2 ps easier (the clock edge inside the partition; T16 with R9's views: 10,322).
- The top's hold repair starts from placement estimates that read the port reference about 17 ps early (hold buffers page); T18 has 17,539 (T17 18,204).
- Release 1.0's rebuild: why the top ECO's router counted 0 where sign-off found one M6 spacing, and what differs between two machines, not found (runs/route_repeat.rst).
- Clock coupling to P5: 7.7 fF on `clk_link_spine_tree_5_tap_out` (T15); the flow has no crosstalk analysis.
- Benches (runs/b_top_rewinds.rst): a timer up to about 12 cycles early passes; no check requires a rewind for every valid NAK; two timer rewinds in a row run only at `REPLAY_TIMEOUT` 40.
- Revision B's extraction: 46 names of `u_ring_seg/u_ack_skip_sync` do not read back, so those nets carry no parasitics in its views.
- The protocol model check counts sequence numbers modulo 4 and does not reproduce M-6; a bench run covers it.
- Sign-off's extraction gives the spine's five-wide M6 the resistance of a minimum-width wire (runs/t16_top_route/wire_rc_fit.txt): seen, not a sign-off check's failure, left as it is.

## Tools

`signoff`, the machine's sign-off command, which judges every level: only its SIGNOFF PASS signs a
level off. OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, whose asap7 platform is the only kit
used; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout; Python 3; Rumur for `make model`.

## Commands

The test command, which CI runs: `make ci`. It runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through scan stitching
with its checks, and `signoff run --early` at both levels, side by side within 14 threads.

CI (`.ci/run`) last passed (63 min 31 s, with a build beside it) on a fresh clone of commit c80837c,
whose flow, constraints, RTL and Makefile equal this commit's; the commits after it change documents,
run records, `signoff/pending` and the guard bands' listing. Earlier runs are in
runs/release_1_0.rst and runs/release_1_1.rst.

| Command | Result |
|---|---|
| `make bench`; `make model` | both benches under sign-off; the Rumur model checks (Debian package `rumur`; outside CI) |
| `make place-chan`, `make route-chan` | the partition to detailed placement in `build/d2d_chan`; then clock tree, routing, the fix stage, extraction and GDS |
| `make final-top`, `make final-top-b` | the top through its clock distribution, routing, extraction and GDS; the same with revision B's partition (`final_b`) |
| `make eco-chan-b`, `make abstract-chan-b` | revision B as an ECO on revision A's routed partition (`build/d2d_chan_eco/6_final`); its views for the top (`build/d2d_chan_eco/views`) |
| `make top-flat-window`, `make eco-top` | the flat timing window of the partitions' inputs; the top's ECO on its routed database |
| `make checks`, `make checks-b` | the project's own checks (doc/checks.rst) on revision A and on revision B |
| `make check-guard-bands` | the guard bands of `scripts/guard_bands.toml` on both levels' sign-off reports and the flat check's logs (part of both check sets) |
| `make check-view-vs-flat`; `make hold-buffers` | the partitions' views against the flat layout (DR-10); the top's hold buffers by class, partition and cause (doc/hold_buffers.rst) |
| `make handoff` | one folder per level and revision under `build/handoff`: database, GDS, LEF, Liberty, netlist, SPEF, SDC and a manifest |
| `make signoff` | every level from a clean checkout to GDS, revision B's ECO, the top's ECO (from timing-only sign-off runs and the flat window), `signoff run --record` of the four configurations, both check sets and the hand-off; `scripts/signoff_all.sh` runs independent steps side by side and logs each under `build/signoff_steps` (outside CI) |

## Layout of the repository

`rtl/` Verilog, one module per file (`rtl/models/`: the replay macro's behavioural model); `tb/`
self-checking benches of both levels and the compute-die peer; `model/` the Python reference model
and the Rumur protocol models; `tests/cases/` vectors that `model/d2d_ref.py --write` generates;
`constraints/` SDC of both levels, both modes; `flow/d2d_chan/`, `flow/d2d_top/` synthesis settings
and one Tcl file per stage; `scripts/` the project's own checks and the CI script; `signoff/`
sign-off configurations and limits; `doc/` specification, interface, review table, floorplans,
constraints; `eco/` revision B as a patch; `runs/` the run table (runs/README.rst) and run records.
`build/` is a link to a folder outside the checkout and is never committed.
