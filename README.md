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

Release 1.0 is commit 8118bd2. From a fresh clone (of 0314790, fast-forwarded before any step that
reads the changed files to cfc2cc0, which adds top bench checks) with an empty build folder, `make signoff`
built every level from RTL to GDS, revision B's ECO and the top's ECO, and ran `signoff run
--record` of `d2d_chan`, `d2d_chan_b`, `d2d_top` and `d2d_top_b` (each SIGNOFF PASS), `make checks`
and `make checks-b` (CHECKS PASS) and `make handoff`; `signoff run --release` then passed on each
of the four (record: runs/release_1_0.rst). The first `make signoff` stopped at the top's ECO step
on a fault of that step (its probe's expected SIGNOFF FAIL was taken as an error), fixed in
8118bd2; the second `make signoff`, on 8118bd2 in the same clone and build folder, reused the four
flows' results, whose inputs had not changed, and ran every sign-off, the top's ECO, the checks and
the hand-off again. `signoff/pending` is empty. What stays open is listed under Open.

Every figure below comes from that run (03:12 to 07:53 UTC on 2026-12-26, 4 h 41 min from the
clone to the last `--release` run), and equals the figure of the run it
reproduces: R8 for the partition (`make route-chan`, commit 9c3d200), revision B's ECO on R8, and
T15 for the top (records in runs/). The release run rebuilt the top from synthesis; its placement
database is byte for byte T15's (md5; T15 kept T14's placement of the same flow), and every level's
routed DEF equals the earlier run's (runs/release_1_0/same_as_earlier_runs.txt).

- CI: `.ci/run` (`make ci`) passed on a fresh clone of commit 5b1019b with an empty HOME, 12 steps,
  14 min 23 s with the package installation, and before it on 8ff12f3 (846 s), a7599c4 (881 s),
  feeab1d (875 s), 688323b (773 s) and 1972889 (778 s). The commits after 5b1019b change
  documents only (the integration guide, the project checks page) and this line.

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

Every configuration is signed off and released; these are seen and not closed:

- Release 1.0 rests on two invocations of `make signoff` in one fresh clone, the second reusing the
  first's built levels (State); one `make signoff` from an empty build folder on 8118bd2 or later
  has not been run. The release run's layouts equal R8's, the ECO's and T15's byte for byte (DEF,
  and GDS with the write dates set aside: runs/release_1_0/same_as_earlier_runs.txt).
- `make signoff`'s own sign-off runs ran in a clone with no locked limits beside it, so their `lock`
  check had nothing to compare (N/A); the `--release` runs compared the lock and passed it.

- The block's `clk_link` insertion meets 595 ps with 7.6 ps to spare (587.4 ps at SS, release 1.0),
  7.4 ps above the 580 ps planned for the ECO and later runs.
- The flat boundary window on `fab_tx_valid` is narrow: +0.9 ps of setup at SS into P1's skid
  clock gate and +6.6 ps of hold at FF, after the top's ECO removed one hold buffer from P0's input.
  The clock gates' clock leaves the partition's tree about 120 ps before the registers', so the
  input's setup is taken early while its hold is set by the registers.
- The partition's timing views carry no on-chip variation: `write_timing_model` sets the derates
  aside, so the top's sign-off reads partition input checks about 12 ps easier than the flat
  layout does on `fab_tx_valid` (review row R4-1). The flat check judges the boundary; the views
  are handed over as they are (doc/integration.rst).
- The two clocks' last stages to P5 run side by side: 7.7 fF of coupling on
  `clk_link_spine_tree_5_tap_out` (5.7 fF to ground), 8.2 fF between the two spines in all, in
  T15's sign-off extraction as in T14's (`python3 doc/gen/clock_coupling.py
  build/signoff/d2d_top/parasitics/SS.spef`, runs/t15_top_route/clock_coupling.txt); the flow has
  no crosstalk analysis.
- The top bench checks rewinds only in `ackskip`'s second phase: timeout and training rewinds are
  not checked, and `ackskip` counts no duplicates (runs/b_top_survivors.rst). The bench's runs take
  25 to 27 s together on a loaded machine against the 25 s its design entry states (signoff's bar
  is 40 s).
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

`build/` is a link to a folder outside the checkout and is never committed.

## Tools

`signoff` (the machine's sign-off command, which judges every level), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, and Rumur for `make model`. The asap7 platform of `$FLOW_HOME` is the only
kit used.
