# Edisto-D2D

Edisto-D2D is the vertical-link retry and bond-repair controller on the base die of a stacked
inference accelerator, in ASAP7 at a link clock of 1.125 GHz. Each channel partition (`d2d_chan`)
moves one 256-bit flit per cycle in each direction over 152 hybrid bonds, numbers and checks every
flit with a CRC-16, replays lost flits from four replay SRAMs (Go-back-N over a 64-flit window),
and steers around a bad bond with one spare per group of 19. The block (`d2d_top`) holds
`NUM_CH` = 6 partitions, the register ring's node, the repair manager and a 32-entry error log.

![release run's partition](runs/release_1_1_run/d2d_chan_final.png)

The routed partition `d2d_chan` of release 1.1's release run (`make signoff` from an empty build
folder on commit d215a93; the flow's `build/d2d_chan/reports/6_3_final.png`): M4 to M6 over the
four replay macros, the lane band north of them and the flit band south.

![release run's block](runs/release_1_1_run/d2d_top_final.png)

The routed block `d2d_top` of the same run after the top's ECO, drawn from its final database by
`flow/d2d_top/image.tcl` as a separate command (runs/release_1_1_run.rst, Pictures): six
partitions in a row over 1,006 um, the top's own logic at the west end, its wires in the channels
between the partitions and along the south edge.

## Signed off

**Release 1.1 is not released.** Its release run (run "Release 1.1: the release run",
runs/release_1_1_run.rst) is one `make signoff` in a fresh clone of commit d215a93 beside the
specification's locked limits, from an empty build folder, 15:34 to 20:04 UTC on 2026-12-27,
then `signoff run --release` on the four configurations. Every figure in this README's targets
table comes from that run alone.

- `d2d_chan` **SIGNOFF PASS**, `lock` compared: setup +11.3 ps, hold +3.4 ps, slew 286.1 ps at FF (89.4% of its limit).
- `d2d_chan_b` **SIGNOFF PASS**: revision B's ECO added 132 cells, moved none and swapped none to SLVT. Setup +8.2 ps, hold +3.6 ps, clock slew 47.8 ps at TT. Its slew at FF is 318.2 ps on `u_tx_build/_5912_/B`, 99.4% of the 320 ps limit.
- `d2d_top` **SIGNOFF PASS**: setup +8.6 ps, hold +6.0 ps, slew 273.1 ps at SS (85.3%), 17,545 hold buffers. `d2d_top_b` **SIGNOFF PASS**: setup +11.1 ps, hold +6.0 ps.
- `make checks` **CHECKS PASS**: flat window +12.2 ps of setup at SS and +29.6 ps of hold at FF; `clk_ring` skew 59.9 / 77.4 ps at SS / FF against the 80 ps band; `clk_link` insertion 587.3 ps at SS, listed (580 ps band, 595 ps locked).
- `make checks-b` **CHECKS FAIL**, on the guard bands alone: revision B's slew at FF, 318.2 ps against the 95% band (304 ps), in `func` and `shift`. Every other band is met or listed (flat window +14.3 / +28.7 ps, insertion 588.4 ps listed). No attempt at this band has been made; it stands in `signoff/pending` with its figure.
- `make handoff` wrote all four folders (324 s). `make signoff` ended after 4 h 29 min with `checks-b` its one failed step.
- `signoff run --release` **PASS** on all four, in a second clone of the same commit beside the locked limits: `d2d_chan` 29 checks, `d2d_chan_b` 30, `d2d_top` 30, `d2d_top_b` 31, `lock` and `record` among them, nothing open.

Release 1.1 is not released because its release run must pass both check sets, and `make checks-b`
failed. The figure that failed is a guard band inside the limit, and the limit itself is met. The
cause, traced in the record (Revision B's slew at FF): revision B's ECO routes every signal wire
again, and it reads no slew. The skid multiplexer's 96-sink net `u_tx_build/net1897` holds the
partition's worst slew at FF in each of the three layouts traced, and its far end moved by 43 ps
between two routes (275.3 ps in T19's revision B).

The run is not a copy of T19, the step-by-step build before it (runs/release_1_1.rst, Build of
T19). From the same placement, the partition's clock tree stage mirrored four cells otherwise
(`optimize_mirroring`: 19,454 cells mirrored in both, HPWL 326,029.4 against 326,029.2 um), so
every later stage of the partition, and the top from its repair stage on, is another draw. The
record gives both sets of figures side by side.

Release 1.1 adds spare cells, the block's `VDD` and `VSS` pins on M9, partition views with on-chip
variation, a hand-off that stops on a verdict other than PASS, guard bands inside the limits, and
sign-off's routing check after each route and ECO in `make signoff`.

**Release 1.0** builds from commit 8118bd2 and is signed off only as it was first routed (run
"Release 1.0", runs/release_1_0.rst). `make signoff` of 9402ae1 (the same flow) from an empty build
folder on a second machine of the project's kind failed: `d2d_chan_b` on slew at FF (321.1 ps),
both tops on one M6 spacing after the top's ECO, and flat setup at SS by 0.95 ps
(runs/release_1_0/rebuild_from_empty.txt).

## Targets

Figures of release 1.1's release run (commit d215a93, 2026-12-27; `make signoff`, then
`scripts/release_figures.py build`, runs/release_1_1_run/figures.txt), at revision A unless
revision B is named. The partition is about 2.2 times its cell estimate; no function was cut or
padded to change the count (runs/release_1_0.rst, Cell count).

| Target | Limit | Measured | Source in the run |
|---|---|---|---|
| goodput, error-free workload | 1000 permille | 1000 | all four sign-offs |
| transmit accept to bond pins | 7 cycles | 6 | `d2d_chan` sign-off |
| bond pins to fabric | 7 cycles | 4 | `d2d_chan` sign-off |
| NAK to first replayed flit | 12 cycles | 11 | `d2d_chan` sign-off |
| partition setup and hold, SS, TT and FF, both modes | 0 ps | setup +11.3 ps, hold +3.4 ps; revision B +8.2 ps, +3.6 ps | sign-off |
| read-pointer loop slack, revision A | 120 ps | 150.4 ps at SS, the flow's extraction | `6_3_final_replay_loop.rpt` |
| partition static IR drop | 1% | 0.759% VDD, 0.825% VSS at 70.91 mW; revision B 0.762%, 0.829% | sign-off |
| partition DRC, LVS, routing, equivalence, gate-level simulation, slew, capacitance | sign-off | pass; slew at most 286.1 ps (89.4%) at FF, revision B 318.2 ps (99.4%) at FF | sign-off |
| coverage, `d2d_chan` | 90% lines and branches | 95.0%, 94.0%; revision B 95.1%, 94.1% | sign-off |
| mutants, `d2d_chan` | 85% of all, 70% of control | 30 of 30, 20 of 20; revision B the same | sign-off |
| coverage, `d2d_top` | 90% lines and branches | 98.4%, 98.0%; revision B 98.4%, 98.0% | sign-off |
| mutants, `d2d_top` | 85% of all, 70% of control | 30 of 30, 20 of 20; revision B the same | sign-off |
| partition cells | 25,000 (estimate) | 55,444 at synthesis, 55,339 placed, 59,274 routed | sign-off, flow reports |
| partition outline | 18,500 um2 (goal), about 1.2:1 | 148.8 x 124.2 um, 18,484 um2 (1.198:1) | sign-off, `make checks` |
| SLVT share, partition (`scripts/slvt_share.tcl`) | 25% of cells | 0.06% routed (36 of 59,274 cells); revision B 0.06% (36 of 59,403) | runs/release_1_1_run/slvt_share.txt |
| revision B ECO | 150 cells added, 400 moved; loop closes | 132 added, 0 moved, 3 removed, none swapped to SLVT; loop +20.0 ps; setup +8.2 ps, hold +3.6 ps (sign-off) | ECO reports, sign-off |
| top outline | 143,000 um2 (goal) | 1,005.9 x 141.75 um, 142,588 um2 | sign-off |
| top cells | 12,000 (estimate) | 11,505 logic at synthesis; 37,657 cells in the final layout, 17,545 of them hold buffers, 7,972 taps | sign-off, `final.v` |
| top setup and hold, SS, TT and FF, both modes, port budgets | 0 ps | setup +8.6 ps, hold +6.0 ps; revision B +11.1 ps, +6.0 ps | sign-off |
| top static IR drop, each partition at its own run's power | 2% | 1.862% VDD, 1.835% VSS; revision B the same | sign-off |
| IR drop, partition and top added | 3% | 2.621% VDD, 2.660% VSS; revision B 2.624%, 2.664% | `make check-ir-sum` |
| top DRC, LVS, routing, slew, capacitance | sign-off | pass; slew at most 273.1 ps (85.3%) at SS | sign-off |
| `clk_link` insertion, block-wide, SS, late derate | 595 ps (580 planned) | 541.1 to 587.3 ps, listed against the 580 ps band; revision B 541.2 to 588.4 ps; at FF 373.8 to 415.4 ps | `make checks` |
| skew, block-wide, `clk_link` / `clk_ring` | 100 ps at SS and FF | 46.2 ps SS, 41.6 ps FF / 59.9 ps SS, 77.4 ps FF; revision B 47.2, 41.8 / 59.8, 77.3 ps | `make checks` |
| partitions' clock pins | within 30 ps at SS and FF | `clk_link` 12.7 ps SS, 11.5 ps FF; `clk_ring` 19.9 ps SS, 18.9 ps FF; revision B the same | `make checks` |
| flat setup and hold across partition boundaries, SS and FF, both modes | 0 ps | setup +12.2 ps at SS in `func` (revision B +14.3 ps), +193.4 ps at FF; hold +82.1 ps SS, +29.6 ps FF in `func` (revision B +28.7 ps), +31.1 ps FF in `shift` | `make checks` |

## Open

Each figure names its run; the full items are in runs/release_1_1_run.rst, runs/release_1_1.rst and
signoff/pending.

- Release 1.1 is not released: its release run (d215a93) passed every sign-off, with `--release`, and `make checks`, but `make checks-b` failed on revision B's slew band at FF, 318.2 ps on `u_tx_build/_5912_/B` against 304 ps (95% of the limit; T19 275.3 ps). No attempt at that band has been made yet. Revision B's ECO routes every signal wire again and reads no slew, and one BUFx10 drives the 96 sinks of the skid multiplexer's `u_tx_build/net1897` over 23 um. One more release run follows the fix.
- The partition's clock tree stage does not repeat: `optimize_mirroring` turned 4 and then 5 instances otherwise than in R12 from the same placement (runs/release_1_1_run.rst, Where the run leaves T19), so no build reproduces an earlier partition exactly.
- `clk_link` insertion 587.3 ps at SS, revision B 588.4 ps (release run), stays listed in `scripts/guard_bands.toml` after three attempts (580 ps band, 595 ps locked). `clk_ring` skew meets its band at FF with 2.6 ps to spare in the release run (T19: 0.4 ps), and its listing stays.
- Views against the flat layout (DR-10): `make check-view-vs-flat` on the release run's views fails 6,172 pin checks (T18 and T19: 5,698), the views at most 2.2 ps of setup and 1.7 ps of hold easier than flat (the clock edge inside the partition).
- The top's hold repair starts from placement estimates that read the port reference about 17 ps early (hold buffers page); the release run's top has 17,545 hold buffers.
- `build/d2d_top/reports/final.png` shows the top before its ECO: the ECO's final stage holds the database as old when it asks for the picture (runs/release_1_1_run.rst, Pictures).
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

CI (`.ci/run`) passed on commit d215a93, the release run's commit (38 min 49 s, on a fresh clone
with an empty `HOME`), and on a fresh clone of f2fbb20, the commit of the release run's record
(12 steps, 35 min 51 s, with an empty `HOME`). The commits after d215a93 change run records, documents, `signoff/pending`, the
run table and four scripts that no build step runs (`scripts/release_figures.py`,
`scripts/net_slew.tcl`, `scripts/def_net_layers.py`, `scripts/inst_listing.tcl`). Earlier runs are
in runs/release_1_0.rst and runs/release_1_1.rst.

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
| `python3 scripts/release_figures.py build` | the targets table's figures from one build folder, each from a named report; it fails on any missing file or line |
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
