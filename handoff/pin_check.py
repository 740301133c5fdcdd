"""Pins of one level across its hand-off views: the LEF abstract, each Liberty view, the netlist.

Signal pins must have the same names, directions and bus widths (lowest and highest bit) in all of
them. Supply pins are the LEF macro's pins with USE POWER or USE GROUND: each must be a pg_pin of
the Liberty cell with pg_type primary_power or primary_ground, never a signal pin of it; in the
netlist each must be absent, or an inout port of one bit, which is how OpenROAD's write_verilog
gives power ports (-include_pwr_gnd). A pg_pin that the LEF does not list as a supply, a cell or
macro of another name, and a view that cannot be read are differences too.

handoff/handoff.py runs it on every folder before the folder takes its place; any difference stops
the folder. On its own:

usage: pin_check.py --cell CELL --lef LEF --liberty LIB [LIB ...] [--verilog V]
       prints each difference and PIN CHECK FAIL, exit 1; or PIN CHECK PASS, exit 0
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

PG_TYPE = {"POWER": "primary_power", "GROUND": "primary_ground"}


def describe(port):
    if port is None:
        return "absent"
    direction, width, lo, hi = port
    return f"{direction} [{hi}:{lo}]" if lo is not None else f"{direction}"


def compare(cell, lef, libs, verilog=None):
    """(differences, summary): the differences as lines naming pin and file; the summary counts."""
    differences = []
    try:
        lef_signals, supplies = views.lef_ports(lef, cell)
    except views.ViewError as error:
        return [f"LEF: {error}"], ""
    sources = [(os.path.basename(lef), lef_signals)]
    for lib in libs:
        try:
            library = views.parse_liberty(views.read_text(lib), lib)
            signals, pg = views.liberty_ports(library, cell, lib)
        except views.ViewError as error:
            differences.append(f"Liberty: {error}")
            continue
        name = os.path.basename(lib)
        for supply, use in sorted(supplies.items()):
            if supply in signals:
                differences.append(f"{supply}: USE {use} in {os.path.basename(lef)}, a signal pin ({describe(signals[supply])}) "
                                   f"in {name}")
            elif pg.get(supply) != PG_TYPE[use]:
                found = f"pg_pin with pg_type {pg[supply]}" if supply in pg else "no pg_pin"
                differences.append(f"{supply}: USE {use} in {os.path.basename(lef)}, {found} in {name}")
        for extra in sorted(set(pg) - set(supplies)):
            differences.append(f"{extra}: pg_pin {pg[extra]} in {name}, no USE POWER or GROUND pin in "
                               f"{os.path.basename(lef)}")
        sources.append((name, {n: p for n, p in signals.items() if n not in supplies}))
    if verilog:
        try:
            ports = views.verilog_ports(verilog, cell)
        except views.ViewError as error:
            differences.append(f"netlist: {error}")
            ports = None
        if ports is not None:
            name = os.path.basename(verilog)
            for supply, use in sorted(supplies.items()):
                if supply in ports and ports[supply] != ("inout", 1, None, None):
                    differences.append(f"{supply}: USE {use} in {os.path.basename(lef)}, {describe(ports[supply])} "
                                       f"port in {name} (a power port is inout or absent)")
            sources.append((name, {n: p for n, p in ports.items() if n not in supplies}))
    names = sorted(set().union(*(set(ports) for _, ports in sources)))
    for pin in names:
        seen = [(source, ports.get(pin)) for source, ports in sources]
        if len({port for _, port in seen}) > 1:
            differences.append(f"{pin}: " + ", ".join(f"{describe(port)} in {source}" for source, port in seen))
    bits = sum(p[1] for p in lef_signals.values())
    summary = (f"{len(lef_signals)} signal ports ({bits} bits) and the supplies "
               f"{', '.join(f'{n} (USE {u})' for n, u in sorted(supplies.items())) or 'none'} of {os.path.basename(lef)}, "
               f"alike in {', '.join(s for s, _ in sources[1:])}")
    return differences, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verilog")
    args = parser.parse_args()
    differences, summary = compare(args.cell, args.lef, args.liberty, args.verilog)
    for line in differences:
        print(f"pin check {args.cell}: {line}")
    if differences:
        print(f"PIN CHECK FAIL: {len(differences)} difference{'' if len(differences) == 1 else 's'}")
        sys.exit(1)
    print(f"PIN CHECK PASS: {summary}")


if __name__ == "__main__":
    main()
