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

Figures come from these runs (records in runs/):

- R7, the partition: `make route-chan` on commit a04b0ed, then `signoff run signoff/d2d_chan.toml --record`: SIGNOFF PASS, 28 checks.
- Revision B: `make eco-chan-b` on commit 6bf0120 (on R7), then `signoff run signoff/d2d_chan_b.toml --record`: SIGNOFF PASS, 29 checks.
- T7, the top on R7's views: `make TOP_DIR=$PWD/build/t7_top TOP_CHAN_ODB=... abstract-chan final-top` on commit 9e5689c, then `signoff run signoff/d2d_top.toml --record`: open on PHY output hold at FF and one pin's capacitance.
- T8, the top from T7's clock tree with the PHY outputs' hold repaired: `make TOP_DIR=$PWD/build/t8_top ... final-top` on commit ad8443f, then `signoff run signoff/d2d_top.toml -D top_build=build/t8_top --record`: SIGNOFF PASS, 28 checks.
- B: `signoff run --only design,bench,coverage,mutants` on commit 240f7ee (partition) and 61d26bc (top).

The partition, revision B and the top (run T8) are signed off. The top passes every check of
`signoff run signoff/d2d_top.toml`, DRC and LVS among them. The project's flat check still finds
the link clock's insertion 14.0 ps over 595 ps, the ring clock's skew over 100 ps, and inputs into
the last partition 17.2 ps short of hold at FF, where it counts the port budgets from the mean of
all registers; each comes from the partitions' clock pins spreading 84 ps at FF. The RTL is frozen
at commit 9e5689c (below).
`make ci` passed on a fresh clone of commit c9d6210 (11 steps, about 33 minutes); later commits
change documents, run records, `signoff/pending` and the top's repair and route stages, which CI
does not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| goodput, error-free workload | 1000 permille | 1000 | B, R7, revision B sign-off |
| transmit accept to bond pins | 7 cycles | 6 | B, R7 |
| bond pins to fabric | 7 cycles | 4 | B, R7 |
| NAK to first replayed flit | 12 cycles | 11 | B, R7 |
| partition setup and hold, SS and FF, both modes | 0 ps | +18.5 ps setup, +4.4 ps hold (sign-off) | R7 |
| read-pointer loop slack, revision A | 120 ps | 149.4 ps extracted | R7 |
| partition slew, capacitance | Liberty | pass | R7 |
| partition static IR drop | 1% | 0.511% VDD, 0.647% VSS | R7 |
| partition DRC, LVS, routing, equivalence, gate-level simulation | sign-off | pass | R7 |
| coverage, `d2d_chan` | 90% lines and branches | 95.0%, 94.0% | B |
| mutants, `d2d_chan` | 26 of 30, 14 of 20 | 27, 18 | B, R7 |
| coverage, `d2d_top` | 90% lines and branches | 98.4%, 98.0% | B |
| mutants, `d2d_top` | 26 of 30, 14 of 20 | 26, 15 | B |
| partition cells | 25,000 (estimate) | 55,445 at synthesis, 54,678 placed, 58,487 routed | R7 |
| partition utilization, outline | 50%, about 1.2:1 | 49.5% placed (`scripts/check_floorplan.tcl`); 148.8 x 124.2 um die (1.198:1) | R7 |
| partition clock insertion, skew | 250 ps (architecture), 100 ps | 189.1 to 250.6 ps, 61.5 ps skew (SS, final layout) | R7 |
| SLVT share, partition (`scripts/slvt_share.tcl`) | 25% of cells | 0.002% (1 of 54,678 placed, R7); revision B 0.09% (55 of 58,618) | R7, revision B |
| revision B ECO | 150 cells added, 400 moved; loop closes | 134 added, 0 moved, 22 resized; setup +26.5 ps, hold +3.8 ps (sign-off) | revision B |
| top cells | 12,000 (estimate) | 11,505 logic at synthesis; placed with 6,815 port buffers, 232 repair cells and 7,972 taps | T7, T8 |
| top setup and hold, SS and FF, both modes, port budgets | 0 ps | +24.3 ps setup, +5.5 ps hold (sign-off) | T8 |
| top `scan_out` budget, `shift` | 4,000 ps | pass at every corner | T7, T8 |
| top slew, capacitance | Liberty | pass | T8 |
| insertion delay, skew, block-wide | 595 ps, 100 ps | `clk_link` 539.3 to 609.0 ps (69.8 ps skew); `clk_ring` skew 166.3 ps (open) | T8, flat |
| `clk_link` spine, partition pins | 300 ps, within 30 ps (architecture) | 358.9 to 400.0 ps at SS, 41.1 ps apart (open) | T8 |
| top static IR drop | 2% | 0.338% VDD, 0.339% VSS (sign-off, fed at the 117 points of `signoff/d2d_top.toml`) | T8 |
| IR drop, partition and top added | 3% | 0.849% VDD, 0.986% VSS (`make check-ir-sum`) | R7, T8 |
| top DRC, LVS | sign-off | pass | T7, T8 |

`NUM_CH` is 6. The partition came out at about 2.2 times its 25,000-cell estimate (the bond
monitor alone has about 30,000 cells: 152 PRBS checkers, 152 12-bit error counters and the
charging logic), so six partitions of about 58,500 routed cells and the top's 26,500 give about
378,000 cells, the nearest that 6 to 8 channels come to 212,000. No function was cut or padded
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
routed top (runs/t7_top_route/placed.png, runs/t8_top_route/final.png). Worst paths: runs/r3_chan_place,
runs/r7_chan_route/worst_setup.txt, runs/t7_top_route and runs/t8_top_route.

## RTL freeze

The RTL is frozen at commit 9e5689c, whose last change turned the order of the scan chains
through the partitions at the top, from a sign-off report (run T6, `output_setup/shift/SS`). From
then on an RTL change needs a reason from a report, a review or a failing test, named in its
commit message. Revision B's RTL is `eco/rev_b.patch` on that RTL.

## Open

No level misses sign-off. The project's own check that fails is a row of `signoff/pending`.

- Flat (`make check-flat-timing` on T8 with R7): `clk_link` insertion reaches 609.0 ps at P5's
  reset synchronizer against 595 ps; `clk_ring` skew is 166.3 ps against 100 ps, the top's ring
  registers arriving from 417.9 ps and P5's up to 584.2 ps; at FF, `phy_rx_lane` and
  `fab_tx_data` inputs into P5 miss hold by up to 17.2 ps. The flat analysis counts the port
  budgets from the mean of all 58,195 `clk_link` registers, where sign-off counts them from the
  top's own seven, so the far partition's late clock shows there. The partitions' clock pins
  spread 41.1 ps at SS and 84.0 ps at FF, since the delay cells that match the near taps to the
  far one scale with the corner and the spine's wire does not.
- The bench's `payload()` holds about 80 bits of every flit constant, which hides faults on the
  bonds that carry them (one surviving top mutant).
- The protocol model check's message model is cut down to sequence numbers modulo 4 and does not
  reproduce M-6, which a bench run covers (specification, Protocol model check).
- The top has not been timed on revision B's views; `make final-top-b` puts revision B's partition into the top's GDS.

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

The test command, which CI runs: `make ci`. It runs the model's self-check, `signoff run
--only lock,design,bench,mutants` at both levels (the top's mutant miss is a row of
`signoff/pending`, so that run ends OPEN), the partition's flow through global placement with its
checks, and `signoff run --early` at both levels.

| Command | Result |
|---|---|
| `make bench` | both benches under sign-off |
| `make model` | the Rumur model checks (needs the Debian package `rumur`; outside CI) |
| `make place-chan` | the partition from synthesis to detailed placement in `build/d2d_chan` |
| `make place-chan-b` | the same for revision B |
| `make place-top` | the top through placement in `build/d2d_top` |
| `make route-chan` | the partition through clock tree, routing, the fix stage, extraction and GDS |
| `make final-top` | the top through clock spines, routing, extraction and GDS |
| `make eco-chan-b` | revision B as an ECO on revision A's routed partition: `build/d2d_chan_eco/6_final.odb` and `.gds` |
| `make final-top-b` | the top's GDS with revision B's partition (`final_b.gds`); the top's routed database is revision A's, which the ECO leaves as it was |
| `make checks` | the project's own checks (doc/checks.rst) |
| `make signoff` | every level from a clean checkout to GDS, the ECO, `signoff run` of each configuration and the project's checks (hours; outside CI) |

`build/` is a link to a folder outside the checkout and is never committed.

## Tools

`signoff` (the machine's sign-off command, which judges every level), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, and Rumur for `make model`. The asap7 platform of `$FLOW_HOME` is the only
kit used.
