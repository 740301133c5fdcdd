# Edisto-D2D

Edisto-D2D is the vertical-link retry and bond-repair controller on the base die of a stacked
inference accelerator, in ASAP7 at a link clock of 1.125 GHz. Each channel partition (`d2d_chan`)
moves one 256-bit flit per cycle in each direction over 152 hybrid bonds, numbers and checks every
flit with a CRC-16, replays lost flits from four replay SRAMs (Go-back-N over a 64-flit window),
and steers around a bad bond with one spare per group of 19. The block (`d2d_top`) holds
`NUM_CH` partitions, the register ring's node, the repair manager and a 32-entry error log.

![routed partition](doc/images/d2d_chan_routed.png)

The picture is the routed partition `d2d_chan` (run R7 in runs/README.rst): M4 to M6 over the four
replay macros, the lane band north of them and the flit band south.

## State

The partition `d2d_chan` is signed off: `signoff run signoff/d2d_chan.toml` ends SIGNOFF PASS with
28 checks passed on run R7. The top `d2d_top` is routed on a partition's views with scan, the balanced link clock and its own checks, and is not signed off: in
shift its `scan_out` ports miss their budget, 15 pins are over the slew limit, and three crossings
of the link clock monitor are not listed (run T4, on R6's partition). Revision B's ECO closes
timing at global route on R6, and on R7 it is routed to GDS with equivalence, frozen cells, LVS
and DRC passing, but misses setup by 54.4 ps on one path and slew on one net (doc/eco.rst).
Figures come from the runs named in runs/README.rst: R7 is `make route-chan` and `signoff run signoff/d2d_chan.toml --record` on commit a04b0ed, T4 is the top's
flow of commit 013d754 on R6's views, the ECO rows are `eco/rev_b.tcl` of commit 54df95f and
later, and B is `signoff run --only design,bench,coverage,mutants` on commit 240f7ee (partition)
and 61d26bc (top). `make ci` passed on a fresh clone of commit a04b0ed; later commits change
documents, run records, `signoff/pending` and the GDS rule that `make eco-chan-b` uses.

| Target | Limit | Measured | Run |
|---|---|---|---|
| goodput, error-free workload | 1000 permille | 1000 | B, R7 sign-off |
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
| partition cells | 25,000 (estimate) | 55,445 at synthesis, 58,487 routed | R7 |
| partition utilization, outline | 50%, about 1.2:1 | 8,345.7 um2 of cells in a 17,899 um2 core (sign-off); 148.8 x 124.2 um die (1.20:1) | R7 |
| partition clock insertion, skew | 250 ps (architecture), 100 ps | 201.7 to 267.8 ps after the tree, macros' read clocks included, 66.1 ps skew | R7 |
| SLVT share, partition | 25% of cells | 0 | R7 |
| top cells | 12,000 (estimate) | 11,409 logic at synthesis, 6,815 port buffers | T2 |
| top link-port budgets, `func` | 310 and 440 ps | pass at every corner | T4 |
| top `scan_out` budget, `shift` | 4,000 ps | up to -365.1 ps at SS (open) | T4 |
| insertion delay, skew, block-wide | 595 ps, 100 ps | about 570 ps; partition pins 20.1 ps apart at SS, 65 ps at FF (flat check not run) | T4 |
| `clk_link` spine | 300 ps (architecture) | 354.1 to 374.2 ps at SS (open) | T4 |
| top static IR drop | 2% | 1.30% VDD, 1.42% VSS at TT on estimated partition power | T3 |
| revision B ECO | 150 cells added, 400 moved; loop closes | 134 added, none moved; at global route on R6 loop +59.5 ps, worst path +43.1 ps; routed on R7: loop +18.6 ps, setup -54.4 ps on one path, 12 pins up to 328.8 ps slew (open) | ECO (doc/eco.rst) |

`NUM_CH` is 6. The partition came out at about 2.2 times its 25,000-cell estimate (the bond
monitor alone has about 30,000 cells: 152 PRBS checkers, 152 12-bit error counters and the
charging logic), so six partitions of about 58,500 routed cells and the top's 18,000 give about
370,000 cells, the nearest that 6 to 8 channels come to 212,000. No function was cut or padded
to change the count.

## Open

Each sign-off miss is a row of `signoff/pending`.

- Top, `shift`: the partitions' `scan_out` paths miss the top's `scan_out` budget by up to
  365.1 ps at SS (T4).
- Top slew: 15 pins up to 372.9 ps against 320 ps, on the error log's scan and output nets (T4).
- Top crossings: synthesis names three of the link clock monitor's four Gray-count flops
  `_19732_` to `_19734_`, so the crossing row that names `u_clk_mon.gray_q` does not take them.
- Top clock: the `clk_link` spine reaches the partitions' pins at 354.1 to 374.2 ps against the
  300 ps of the architecture; extraction counts its wide wire at the minimum width's resistance.
  Insertion is about 570 ps against 595 ps, not yet measured flat.
- Top DRC has not run on T4, and T4 ran on R6's partition, not R7's. A top run on R7's views was
  started and stopped to give the revision B route the memory; it is not recorded.
- Revision B: routed on R7 it misses setup by 54.4 ps on one endpoint (into `u_tx_build/ready_q`)
  and slew at FF on 12 pins of one 94-pin net. Its detailed route takes off every signal wire and
  routes the layout again, since incremental routes stopped on DRT-1231 on this design; the full
  new route lengthened those two.
- The project's flat timing and IR-sum checks and the scan flush have not run on one partition
  layout at both levels (doc/checks.rst). RTL freeze is not declared.
- The bench's `payload()` holds about 80 bits of every flit constant, which hides faults on the
  bonds that carry them (one surviving top mutant).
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
| `make eco-chan-b` | revision B as an ECO on revision A's routed partition |
| `make checks` | the project's own checks (doc/checks.rst) |
| `make signoff` | every level from a clean checkout to GDS, the ECO, `signoff run` of each configuration and the project's checks (hours; outside CI) |

`build/` is a link to a folder outside the checkout and is never committed.

## Tools

`signoff` (the machine's sign-off command, which judges every level), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3, and Rumur for `make model`. The asap7 platform of `$FLOW_HOME` is the only
kit used.
