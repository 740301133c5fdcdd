# Edisto-D2D

Edisto-D2D is the vertical-link retry and bond-repair controller on the base die of a stacked
inference accelerator, in ASAP7 at a link clock of 1.125 GHz. Each channel partition (`d2d_chan`)
moves one 256-bit flit per cycle in each direction over 152 hybrid bonds, numbers and checks every
flit with a CRC-16, replays lost flits from four replay SRAMs (Go-back-N over a 64-flit window),
and steers around a bad bond with one spare per group of 19. The block (`d2d_top`) holds
`NUM_CH` = 6 partitions, the register ring's node, the repair manager and a 32-entry error log.

![R14's partition](runs/r14_chan_route/d2d_chan_final.png)

The routed partition `d2d_chan` of run R14, the first layout of the RTL with the void slots and the
RETRAIN mend (build 2 of runs/r14_chan_route.rst, RTL of 29a8d4b, flow of bf2d933): M4 to M6 over
the four replay macros, the lane band north of them and the flit band south.

![T20's block](runs/t20_top_route/final.png)

The routed block `d2d_top` of run T20 on R13, the last finished layout of the block, on the RTL of
60ad8e7, which lacks the mends of 29a8d4b; drawn from its final database by
`flow/d2d_top/image.tcl` as a separate command (runs/t20_top_route.rst, Hand-off and picture): six
partitions in a row over 1,006 um, the top's own logic at the west end, its wires in the channels
between the partitions and along the south edge.

## Signed off

### The RTL of 29a8d4b: R14, the partitions only

The two faults of runs/slot_faults.rst (the other end's PRBS slots at its entry into START, and the
RETRAIN event's values) are mended in the RTL of 29a8d4b, in both revisions; revision B's patch is
rebased onto its synthesis (4b3db54, `make eco-patch-equiv` EQUIV PASS). Each fault's test fails on
the RTL before the mend and passes after it (`scripts/fault_tests.sh` at 831a247: FAULT TESTS PASS
for all nine faults). The partition is laid out once with the mends, R14 (runs/r14_chan_route.rst).
Its figures here come from R14's third build: `make signoff` of da1c337 (flow of bf2d933) from an
empty build folder on 2026-12-31, stopped at 06:45 UTC in its side-by-side steps, which ran on, with
`signoff-chan-b` and `top-b` started by hand after them. The build repeated build 2's layout figures.

- `d2d_chan` **SIGNOFF PASS** on R14, 28 checks, `lock` compared: setup +17.95 ps at SS, hold +2.8 ps at FF, clock slew at most 46.1 ps, static drop 0.585%, 71.09 mW, lines 96.3% and branches 95.9%, mutants 100% (runs/r14_chan_route/build3_signoff.txt; build 2 read the same). Build 1 had failed `clocks` on one pin (68.7 ps at TT on `scan_lockup_16/CLK`); the stage `5_4_clock_far` gives that far sink a buffer of its own on the routed layout.
- `d2d_chan_b`: not signed off on R14; the verdict of its second sign-off in build 3 was never read, the build folder having been lost with the machine. Revision B's ECO (patch of 4b3db54) added 133 cells, moved none, removed 3 and swapped 25 to SLVT (setup at SS -18.5 ps before the swaps, +19.7 ps after, on the flow's extraction; runs/r14_chan_route/eco_b.txt). Its first sign-off failed `frozen`: the configuration's exceptions still named the cells that the ECO removed on R13's synthesis; d24e169 names R14's (runs/r14_chan_route/build3_signoff_b_first.txt).

**The block is not laid out with the mends.** T21, the top on R14, was built to its final stage
(runs/t21_top_route.rst): no overflow, 0 router markers, 15,806 hold buffers, and the flow's own
setup -2.34 ps at SS on three port budgets before the top's ECO. The top's ECO did not run, so
`d2d_top` and `d2d_top_b` are not signed off on the mended RTL, and neither check set, the views
against flat nor the hand-off ran on R14. The last finished layout of the block is R13 and T20
below, on the RTL of 60ad8e7, which lacks the mends of 29a8d4b.

### The last finished layout: R13 and T20, RTL of 60ad8e7 (lacks the mends of 29a8d4b)

**That RTL is signed off at all four levels; no release run has been made of it.** The
seven functional faults at the ports are mended in both revisions (run record "Functional faults at
the ports"), and the block and both partitions were laid out once with the mends: R13 (the
partition, revision B as an ECO on it) and T20 (the block at both revisions). The steps of
`make signoff` ran as separate `make signoff-step-STEP` commands in the script's order in one build
folder, on the flow and RTL of commit 60ad8e7, from 2026-12-28 to 2026-12-29 (runs/r13_chan_route.rst,
runs/t20_top_route.rst). The partition's own steps took four builds; each started from the first
stage whose inputs had changed. Every figure in this README's targets table comes from that build.

- `d2d_chan` **SIGNOFF PASS**, `lock` compared: setup +22.3 ps, hold +5.6 ps, slew 271.0 ps at SS (84.7% of its limit), replay loop 160.1 ps.
- `d2d_chan_b` **SIGNOFF PASS**, `lock` and `frozen` compared: revision B's ECO added 133 cells, moved none, removed 3 and swapped 60 to SLVT. Setup +7.7 ps, hold +6.2 ps, clock slew 51.6 ps at TT, slew 265.3 ps at SS (82.9%).
- `d2d_top` **SIGNOFF PASS**: setup +6.4 ps, hold +7.0 ps, slew 273.6 ps at SS (85.5%), 17,501 hold buffers; the top's ECO added one hold buffer. `d2d_top_b` **SIGNOFF PASS**: setup +6.6 ps, hold +7.0 ps.
- `make checks` **CHECKS PASS**: flat window +16.6 ps of setup at SS and +24.7 ps of hold at FF; `clk_link` insertion 588.0 ps at SS and `clk_ring` skew 90.9 ps at FF, both listed against their bands (580 and 80 ps) and inside the locked limits (595 and 100 ps).
- `make checks-b` **CHECKS PASS**: flat window +15.9 / +24.4 ps; revision B's slew at FF 236.3 ps (73.8%), so release 1.1's one failed band is met on this layout; insertion 589.3 ps and `clk_ring` skew 90.8 ps at FF, listed.
- `make handoff` wrote all four folders (332 s).
- `make check-view-vs-flat` **FAILS**, as in T18, T19 and the release run (see Open).

**Release 1.1 is not released.** Its release run (run "Release 1.1: the release run",
runs/release_1_1_run.rst) is one `make signoff` in a fresh clone of commit d215a93, on the RTL before
the mends, from an empty build folder, then `signoff run --release` on the four configurations. All
four signed off there, with `--release` too, and `make checks` passed. `make checks-b` failed on one
guard band, revision B's slew at FF (318.2 ps, 99.4% of the limit, against the 95% band). The build
above meets that band, but it is not a release run, and it is built on other RTL.

**Release 1.0** builds from commit 8118bd2 and is signed off only as it was first routed (run
"Release 1.0", runs/release_1_0.rst). `make signoff` of 9402ae1 (the same flow) from an empty build
folder on a second machine of the project's kind failed: `d2d_chan_b` on slew at FF (321.1 ps),
both tops on one M6 spacing after the top's ECO, and flat setup at SS by 0.95 ps
(runs/release_1_0/rebuild_from_empty.txt).

## Targets

Figures of the build of R13 and T20 (flow and RTL of commit 60ad8e7, 2026-12-28 and 29; the steps
of `make signoff`, then `python3 scripts/release_figures.py build`, runs/t20_top_route/figures.txt),
at revision A unless revision B is named. That RTL lacks the mends of 29a8d4b; R14's partition
figures on the mended RTL are in Signed off above; the top on it (T21) stops before its ECO. The partition is about 2.2 times its cell estimate; no
function was cut or padded to change the count (runs/release_1_0.rst, Cell count).

| Target | Limit | Measured | Source in the run |
|---|---|---|---|
| goodput, error-free workload | 1000 permille | 1000 | all four sign-offs |
| transmit accept to bond pins | 7 cycles | 6 | `d2d_chan` sign-off |
| bond pins to fabric | 7 cycles | 4 | `d2d_chan` sign-off |
| NAK to first replayed flit | 12 cycles | 11 | `d2d_chan` sign-off |
| partition setup and hold, SS, TT and FF, both modes | 0 ps | setup +22.3 ps, hold +5.6 ps; revision B +7.7 ps, +6.2 ps | sign-off |
| read-pointer loop slack, revision A | 120 ps | 160.1 ps at SS, the flow's extraction | `6_3_final_replay_loop.rpt` |
| partition static IR drop | 1% | 0.637% VDD, 0.660% VSS at 70.85 mW; revision B 0.640%, 0.662% | sign-off |
| partition DRC, LVS, routing, equivalence, gate-level simulation, slew, capacitance | sign-off | pass; slew at most 271.0 ps (84.7%) at SS, revision B 265.3 ps (82.9%) at SS and 236.3 ps (73.8%) at FF | sign-off, `make checks-b` |
| coverage, `d2d_chan` | 90% lines and branches | 96.3%, 95.8%; revision B 96.3%, 95.9% | sign-off |
| mutants, `d2d_chan` | 85% of all, 70% of control | 30 of 30, 20 of 20; revision B the same | sign-off |
| coverage, `d2d_top` | 90% lines and branches | 98.9%, 98.9%; revision B the same | sign-off |
| mutants, `d2d_top` | 85% of all, 70% of control | 30 of 30, 20 of 20; revision B the same | sign-off |
| partition cells | 25,000 (estimate) | 55,667 at synthesis, 55,516 placed, 59,352 routed | sign-off, flow reports |
| partition outline | 18,500 um2 (goal), about 1.2:1 | 148.8 x 124.2 um, 18,484 um2 (1.198:1) | sign-off, `make checks` |
| SLVT share, partition (`scripts/slvt_share.tcl`) | 25% of cells | 0.03% routed (16 of 59,352 cells); revision B 0.13% (76 of 59,482) | runs/t20_top_route/slvt_share.txt |
| revision B ECO | 150 cells added, 400 moved; loop closes | 133 added, 0 moved, 3 removed, 60 swapped to SLVT; loop +21.8 ps; setup +7.7 ps, hold +6.2 ps (sign-off) | ECO reports, sign-off |
| top outline | 143,000 um2 (goal) | 1,005.9 x 141.75 um, 142,588 um2 | sign-off |
| top cells | 12,000 (estimate) | 11,488 logic at synthesis; 37,588 cells in the final layout, 17,501 of them hold buffers, 7,972 taps | sign-off, `final.v` |
| top setup and hold, SS, TT and FF, both modes, port budgets | 0 ps | setup +6.4 ps, hold +7.0 ps; revision B +6.6 ps, +7.0 ps | sign-off |
| top static IR drop, each partition at its own run's power | 2% | 1.861% VDD, 1.834% VSS; revision B the same | sign-off |
| IR drop, partition and top added | 3% | 2.498% VDD, 2.494% VSS; revision B 2.500%, 2.496% | `make check-ir-sum` |
| top DRC, LVS, routing, slew, capacitance | sign-off | pass; slew at most 273.6 ps (85.5%) at SS | sign-off |
| `clk_link` insertion, block-wide, SS, late derate | 595 ps (580 planned) | 544.0 to 588.0 ps, listed against the 580 ps band; revision B 544.2 to 589.3 ps; at FF 378.8 to 415.5 ps | `make checks` |
| skew, block-wide, `clk_link` / `clk_ring` | 100 ps at SS and FF | 44.0 ps SS, 36.7 ps FF / 74.5 ps SS, 90.9 ps FF (listed against the 80 ps band); revision B 45.1, 37.6 / 74.6, 90.8 ps | `make checks` |
| partitions' clock pins | within 30 ps at SS and FF | `clk_link` 8.4 ps SS, 7.5 ps FF; `clk_ring` 18.5 ps SS, 17.6 ps FF; revision B the same but 18.6 ps for `clk_ring` at SS | `make checks` |
| flat setup and hold across partition boundaries, SS and FF, both modes | 0 ps | setup +16.6 ps at SS in `func` (revision B +15.9 ps), +189.0 ps at FF; hold +82.8 ps SS, +24.7 ps FF in `func` (revision B +24.4 ps), +25.6 ps FF in `shift` | `make checks` |

## Open

Each figure names its run; the full items are in runs/r14_chan_route.rst, runs/slot_faults.rst,
runs/r13_chan_route.rst, runs/t20_top_route.rst, runs/functional_faults.rst,
runs/release_1_1_run.rst and signoff/pending.

- The block on the RTL of 29a8d4b: T21 (the top on R14) stops before the top's ECO, so `d2d_top` and `d2d_top_b` are not signed off with the two mends, and `make checks`, `make checks-b`, the views against flat and the hand-off have not run on R14. Next: `make signoff-step-top-eco` and the steps after it on R14's build folder (runs/t21_top_route.rst, Where T21 stops), else `make signoff` from the start, about seven hours on this machine.
- The far-sink rule of `cts.tcl` skips the leaves that its own split makes; R14 mends the one far sink it left on the routed layout (stage `5_4_clock_far`). The rule belongs in `cts.tcl`, at the next build from the clock tree stage.
- No release run of the RTL of 60ad8e7 either: the build above is the steps of `make signoff` run one by one in one build folder, the partition's in four builds. Release 1.1's release run (d215a93) is on the RTL before the mends.
- On R13, revision B's setup, +7.7 ps against the 5 ps band, rested on 60 SLVT swaps: the patch takes link control's `seq_clear` six gates to `accept_hold`, where two would do, as it already does with `ack_valid`. That rework is not made (runs/r13_chan_route.rst, Revision B on R13).
- The partition's clock tree stage does not repeat: `optimize_mirroring` turned instances otherwise from one placement (runs/release_1_1_run.rst, Where the run leaves T19), so no build reproduces an earlier partition exactly, and the rail rule of the global route then moves other clock buffers.
- The rail rule (a clock buffer whose rail holds another within 5.4 um to its west moves two rows) leaves 4 clock buffers in pairs on one rail in R13, in the clock-gated trees of `u_rx_check`; the IR check reads their rails under 0.66%.
- No signal net of the partition keeps more than 64 sinks from its routing repair on (R13, build 2): a design rule of this flow, not of the specification.
- `clk_link` insertion 588.0 ps at SS, revision B 589.3 ps (T20), stays listed in `scripts/guard_bands.toml` after three attempts (580 ps band, 595 ps locked). `clk_ring` skew at FF is 90.9 ps in T20 (T18 79.6 ps, the release run 77.4 ps), listed against the 80 ps band (100 ps locked); its latest register is P5's lockup latch of chain 16, and no new attempt was made in T20.
- Views against the flat layout (DR-10): `make check-view-vs-flat` fails 5,520 pin checks in T20 (the release run 6,172; T19 5,698), the views at most 2.2 ps of setup and 1.9 ps of hold easier than flat (the clock edge inside the partition).
- The top's hold repair starts from placement estimates that read the port reference about 17 ps early (hold buffers page); T20's top has 17,501 hold buffers.
- `build/d2d_top/reports/final.png` shows the top before its ECO: the ECO's final stage holds the database as old when it asks for the picture (runs/release_1_1_run.rst, Pictures).
- Release 1.0's rebuild: why the top ECO's router counted 0 where sign-off found one M6 spacing, and what differs between two machines, not found (runs/route_repeat.rst).
- Clock coupling to P5: 7.7 fF on `clk_link_spine_tree_5_tap_out` (T15); the flow has no crosstalk analysis.
- Functional faults, left as they are (runs/functional_faults.rst, Unchecked and left as they are): a ring frame broken on the partition chain cannot be driven from the bench; the link side is not mended for a stopped `clk_ring`, which the specification never stops; a PRBS alias in TRAIN_S resets the link-down timer; the second case of the replay NAK fault was not reproduced; the bench allows 24 cycles for a START reply in RUN; the bench environment races when `rst_n` falls on a `clk_link` edge.
- Void slots (runs/slot_faults.rst): the mend is at the sending end. An end in RUN still takes every CRC-good flit, so it relies on the other end's void slots; a far end that still sent PRBS on every bond after a change of its maps would meet the alias again. The bench's peer sends no slot at all after its own map changes, so the partition's receive side never meets void slots from the bench. The test `retrain_edge` requires a round with a lead of 3 cycles, read from the run before the mend; a change of the receive pipeline's depth needs it read again.
- The specification (Training) does not say what an end with `link_role` = 1 does when it uses the other end's TRAIN_REQ in the cycle in which its last attempt fails. The bench run `abandon_edge` expects it to follow as TRAIN_S there, which the RTL does, and so holds the RTL to that reading.
- Benches (runs/b_top_rewinds.rst): a timer up to about 12 cycles early passes; no check requires a rewind for every valid NAK; two timer rewinds in a row run only at `REPLAY_TIMEOUT` 40.
- Revision B's extraction: names of `u_ring_seg/u_ack_skip_sync` (the synchronizer's two registers, their pins and nets) do not read back (38 warnings in each corner's view session of T20), so those nets carry no parasitics in its views.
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

CI (`.ci/run`) passed on the landing of commit da1c337 (72 min, on a fresh clone with an empty
`HOME`), whose RTL (29a8d4b), benches (831a247), revision B's patch (4b3db54) and flow (bf2d933) are
those of R14. The commits after it change revision B's sign-off configuration (its frozen
exceptions, d24e169), the ECO page and run records; CI has not run on them before this landing. Earlier runs are in runs/release_1_0.rst and runs/release_1_1.rst.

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
| `scripts/fault_tests.sh [AFTER]` | each functional fault's test on the RTL before its mend (8a6ac81 for faults 1 to 7, 0ad478a for 8 and 9) and on AFTER, with one bench: each must fail before with its fault's own mismatch, and pass after (outside CI) |
| `make eco-find-nets`; `make eco-patch-equiv` | revision B's table of revision A's synthesis nets found and proven again by Yosys SAT and compared with `eco/rev_b.tcl`; the mapped patch proven equal to revision B at its 21 outputs (outside CI) |
| `python3 scripts/release_figures.py build` | the targets table's figures from one build folder, each from a named report; it fails on any missing file or line |
| `make signoff` | every level from a clean checkout to GDS, revision B's ECO, the top's ECO (from timing-only sign-off runs and the flat window), `signoff run --record` of the four configurations, both check sets and the hand-off; `scripts/signoff_all.sh` runs independent steps side by side and logs each under `build/signoff_steps` (outside CI) |

### Earlier layouts' ECOs

Revision B's patch and script are rebased onto the synthesis of the mended RTL (runs/slot_faults.rst,
Revision B's patch on the mended RTL). The earlier ones stay in the tree, outside the build and CI,
each with a header that names its layout:

- `eco/r13/rev_b.tcl` and `eco/r13/rev_b_patch.v`: R13's (RTL of 60ad8e7). They run at commit
  0ad478a, from their place there (`git checkout 0ad478a`, then `make eco-chan-b` on that commit's
  partition), as in runs R13 and T20.
- `eco/release_1_1/rev_b.tcl` and `eco/release_1_1/rev_b_patch.v`: release 1.1's. They run at commit
  d215a93 the same way, as in release 1.1's release run.

## Layout of the repository

`rtl/` Verilog, one module per file (`rtl/models/`: the replay macro's behavioural model); `tb/`
self-checking benches of both levels and the compute-die peer; `model/` the Python reference model
and the Rumur protocol models; `tests/cases/` vectors that `model/d2d_ref.py --write` generates;
`constraints/` SDC of both levels, both modes; `flow/d2d_chan/`, `flow/d2d_top/` synthesis settings
and one Tcl file per stage; `scripts/` the project's own checks and the CI script; `signoff/`
sign-off configurations and limits; `doc/` specification, interface, review table, floorplans,
constraints; `eco/` revision B as a patch (`eco/release_1_1/`: release 1.1's, kept); `runs/` the run table (runs/README.rst) and run records.
`build/` is a link to a folder outside the checkout and is never committed.
