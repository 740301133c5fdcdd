# Edisto-D2D

Edisto-D2D is the vertical-link retry and bond-repair controller on the base die of a stacked
inference accelerator, in ASAP7 at a link clock of 1.125 GHz. Each channel partition (`d2d_chan`)
moves one 256-bit flit per cycle in each direction over 152 hybrid bonds, numbers and checks every
flit with a CRC-16, replays lost flits from four replay SRAMs (Go-back-N over a 64-flit window),
and steers around a bad bond with one spare per group of 19. The block (`d2d_top`) holds
`NUM_CH` partitions, the register ring's node, the repair manager and a 32-entry error log.

![routed partition](doc/images/d2d_chan_routed.png)

The picture is the routed partition `d2d_chan` (run R7 in runs/r7_chan_route.rst): M4 to M6 over the four
replay macros, the lane band north of them and the flit band south.

## State

Release 1.0 has not been made: the release run (`make signoff` and `make handoff` from a fresh
clone, then `signoff run --release` on each configuration) has not been run, and the block-wide
clock insertion and a flat setup miss are still open. Figures come from these runs (records in runs/):

- R7, the partition: `make route-chan` on commit a04b0ed; sign-off again on commit 60a2179 (the
  new benches): `signoff run signoff/d2d_chan.toml --record`, SIGNOFF PASS, 28 checks.
- Revision B: `make eco-chan-b` on commit 6bf0120 (on R7); `signoff run signoff/d2d_chan_b.toml
  --record` on commit 60a2179, SIGNOFF PASS, 29 checks.
- T14, the top on R7's views: `make TOP_DIR=$PWD/build/t14_top ... final-top` on commit
  0cd02a8 (from T11's synthesis, floorplan and pins), copied to `build/d2d_top`; then
  `signoff run signoff/d2d_top.toml --record`: SIGNOFF FAIL on hold (-2.8 ps, one endpoint) and
  slew (+1.1 ps, four pins). `make eco-top` on a copy of T14 (`build/t14e_top`, commit 1c80962) mends
  both on the routed database; `signoff run signoff/d2d_top.toml -D top_build=build/t14e_top
  --record`: SIGNOFF PASS, 29 checks. `build/d2d_top` holds the ECO's database.
- T14 with revision B's partition: `make final-top-b`, then `signoff run signoff/d2d_top_b.toml
  --record` on the ECO's database: SIGNOFF PASS, 30 checks (`frozen` and `levels` among them).
- `make handoff` wrote the four folders from these databases, the ECO's among them, in 281 s.
- Flat timing of T14 with R7 and with revision B: `make check-flat-timing` and the same with
  revision B's sign-off folders (`make checks-b`): insertion and `fab_rx_ready` setup fail, skew, the partitions' pins and flat hold pass at SS and FF; `make check-ir-sum`, the top's and the partition's scan flush, four-state and the floorplan figures pass for both revisions.
- CI: `make ci` passed on a fresh clone of commit 688323b, 12 steps in 773 s (the bench, coverage
  and mutants of both levels, the partition's flow to scan stitching with its checks, and early
  sign-off of both levels); it passed again on a fresh clone of commit 1972889, 12 steps in 778 s.
  The later commits change the top's ECO stage, documents, run records and `signoff/pending` (its
  two `d2d_top*` rows removed), which CI's steps do not run or do not fail on.

| Target | Limit | Measured | Run |
|---|---|---|---|
| goodput, error-free workload | 1000 permille | 1000 | R7, revision B, T14 sign-off |
| transmit accept to bond pins | 7 cycles | 6 | R7 |
| bond pins to fabric | 7 cycles | 4 | R7 |
| NAK to first replayed flit | 12 cycles | 11 | R7 |
| partition setup and hold, SS and FF, both modes | 0 ps | +18.5 ps setup, +4.4 ps hold (sign-off) | R7 |
| read-pointer loop slack, revision A | 120 ps | 149.4 ps extracted | R7 |
| partition static IR drop | 1% | 0.530% VDD, 0.717% VSS at 70.90 mW | R7 (60a2179) |
| partition DRC, LVS, routing, equivalence, gate-level simulation, slew, capacitance | sign-off | pass | R7 |
| coverage, `d2d_chan` | 90% lines and branches | 95.0%, 94.0% | R7 (60a2179) |
| mutants, `d2d_chan` | 26 of 30, 14 of 20 | 30, 20 | R7 (60a2179) |
| coverage, `d2d_top` | 90% lines and branches | 98.4%, 98.0% | CI on 688323b |
| mutants, `d2d_top` | 26 of 30, 14 of 20 | 30, 19 | CI on 688323b |
| partition cells | 25,000 (estimate) | 55,445 at synthesis, 54,678 placed, 58,487 routed | R7 |
| partition outline | 18,500 um2 (goal), about 1.2:1 | 148.8 x 124.2 um, 18,484 um2 (1.198:1); 49.5% placed | R7 |
| SLVT share, partition (`scripts/slvt_share.tcl`) | 25% of cells | 0.002% (R7); revision B 0.09% | R7, revision B |
| revision B ECO | 150 cells added, 400 moved; loop closes | 134 added, 0 moved, 22 resized; setup +26.5 ps, hold +3.8 ps (sign-off) | revision B (60a2179) |
| top outline | 143,000 um2 (goal) | 1,005.9 x 141.75 um, 142,586 um2 | T14 |
| top cells | 12,000 (estimate) | 11,505 logic at synthesis; placed and routed with 34,225 cells, 14,849 of them hold buffers, and 7,972 taps | T14 |
| top setup and hold, SS and FF, both modes, port budgets | 0 ps | setup +11.3 ps, hold +5.7 ps; revision B +12.0 ps and +4.1 ps (sign-off) | T14, ECO |
| top static IR drop, each partition at its own run's power | 2% | 1.798% VDD, 1.832% VSS (each partition at 70.90 mW); revision B 1.798%, 1.832% | T14 |
| IR drop, partition and top added | 3% | 2.328% VDD, 2.548% VSS; revision B 2.333%, 2.546% (`make check-ir-sum`) | R7, T14 |
| top DRC, LVS, routing | sign-off | pass | T14 |
| top slew, capacitance | Liberty | pass | T14, ECO |
| `clk_link` insertion, block-wide, SS, late derate | 595 ps (580 planned) | 569.7 to 605.1 ps (open); revision B 603.9 ps | T14, flat |
| skew, block-wide, `clk_link` / `clk_ring` | 100 ps at SS and FF | 35.4 ps SS, 36.7 ps FF / 64.4 ps SS, 58.9 ps FF | T14, flat |
| partitions' clock pins | within 30 ps at SS and FF | `clk_link` 5.9 ps SS, 6.5 ps FF; `clk_ring` 18.3 ps SS, 17.3 ps FF | T14, flat |
| flat setup and hold across partition boundaries, SS and FF, both modes | 0 ps | hold +42.7 ps SS, +6.3 ps FF; setup -14.2 ps at SS in `func` (open), +162.9 ps at FF | T14, flat |

`NUM_CH` is 6. The partition came out at about 2.2 times its 25,000-cell estimate (the bond
monitor alone has about 30,000 cells: 152 PRBS checkers, 152 12-bit error counters and the
charging logic), so six partitions of about 58,500 routed cells and the top's 34,225 (run T14)
give about 385,000 cells, the nearest that 6 to 8 channels come to 212,000. No function was cut or padded
to change the count.

## Placement

Placed worst slack at SS on placement parasitics with ideal clocks, the derates and 27 ps of setup
uncertainty (`make placed-slack`, `scripts/placed_slack.tcl`; runs/t7_top_route/placed_slack.txt):

| Level | Cells placed | `func` | `shift` | Run |
|---|---|---|---|---|
| `d2d_chan` | 54,678 | +42.5 ps | +375.7 ps | R7 |
| `d2d_top` | 11,505 logic, 6,815 port buffers, 232 repair, 7,972 taps, 6 partitions | +82.3 ps | +574.3 ps | T7 |

The partition's bands at placement (`scripts/check_floorplan.tcl` on R7's `4_place.odb`): lane
band 48.9%, macro row 40.2%, flit band 45.3%, the ECO region near `d2d_retry` 33.8%; each replay
macro's pin channel is 28.3 um. The channels between partitions at the top are 11.88 um
(`make check-floorplan-figures`). The replay loop keeps 156.8 ps at placement in revision A
(R7); revision B's loop kept +59.5 ps at global route on R6 and keeps +26.5 ps or more on the
routed revision B. Pictures: the placed partition (doc/images/d2d_chan_placed.png), its macro row
with global-route congestion over 80% (runs/r3_chan_place/4_macro_row.png), the routed run's
global-route usage around the macros (runs/r7_chan_route/5_2_congestion.png), and the placed and
routed top (runs/t7_top_route/placed.png, runs/t14_top_route/final.png). Worst paths: runs/r3_chan_place,
runs/r7_chan_route/worst_setup.txt, runs/t14_top_route (`worst_setup_ss.txt`, `worst_hold_ff.txt`,
`flat_worst_setup_ss.txt`), and the clock arrivals of run T14 in `clock_arrival.txt` and
`flat_check.txt` there.

## RTL freeze

The RTL is frozen at commit 9e5689c, whose last change turned the order of the scan chains
through the partitions at the top, from a sign-off report (run T6, `output_setup/shift/SS`). From
then on an RTL change needs a reason from a report, a review or a failing test, named in its
commit message. Revision B's RTL is `eco/rev_b.patch` on that RTL.

## Open

Every configuration's sign-off passes (`d2d_chan`, `d2d_chan_b`, `d2d_top` and `d2d_top_b`, each
from its own run above, not from one `make signoff`), and release 1.0 has not been made. The
project's flat check fails, a row of `signoff/pending` for each revision:

- Flat timing (`make check-flat-timing`, `make checks-b`) fails on `clk_link` insertion, 605.1 ps at
  SS against 595 ps (603.9 ps with revision B), at P4's reset synchronizer: 383.7 ps to the
  partition's pin, which about 917 um of wire from the block's corner takes at the extraction's
  13.1 ohm/um, and 221.4 ps inside the partition. The partition's tree was not rebuilt.
- Flat timing also finds `fab_rx_ready` into every partition's `u_rx_check/out_read_q` 7.0 to
  14.2 ps short of setup at SS: the partition closes its inputs against the top's budget plus 60 ps,
  and the top's port buffer and the hold buffers that FF hold asks for take 79 ps. The top's
  sign-off, on the partitions' views, passes these paths.
- The two clocks' last stages to P5 run side by side: 7.7 fF of coupling on
  `clk_link_spine_tree_5_tap_out` (5.7 fF to ground); the flow has no crosstalk analysis.
- The top mutant 96 survives (19 of 20 control mutants caught, 14 needed): it delays a waiting bond
  event by a few cycles, which the specification leaves free.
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
| `make signoff` | every level from a clean checkout to GDS, the ECO, `signoff run --record` of `d2d_chan`, `d2d_top`, `d2d_chan_b` and `d2d_top_b`, both checks and the hand-off (hours; outside CI) |

`build/` is a link to a folder outside the checkout and is never committed.

## Tools

`signoff` (the machine's sign-off command, which judges every level), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, and Rumur for `make model`. The asap7 platform of `$FLOW_HOME` is the only
kit used.
