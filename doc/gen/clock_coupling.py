#!/usr/bin/env python3
"""Coupling capacitance between the two clocks' spine nets in a SPEF (review row R3-7).

Usage: clock_coupling.py SPEF
Sums, for each net whose name starts with clk_link_spine, its coupling capacitors to nets whose
names start with clk_ring, and gives its ground capacitance beside them, in fF. Exits with status 1
when the file is missing, has no *C_UNIT, or holds no clk_link_spine net.
"""
import sys

UNITS = {"PF": 1000.0, "FF": 1.0}


def main(path):
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock_coupling: {error}")
    names, coupling, ground = {}, {}, {}
    scale = None
    net, in_cap = None, False
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net, in_cap = names.get(key, key), False
                if net.startswith("clk_link_spine"):
                    ground.setdefault(net, 0.0)
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES"):
                in_cap = False
            elif line.startswith("*END"):
                net, in_cap = None, False
            elif in_cap and net is not None and net.startswith("clk_link_spine"):
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].split(":")[0]
                    other = names.get(other, other)
                    if other.startswith("clk_ring"):
                        coupling[(net, other)] = coupling.get((net, other), 0.0) + float(fields[3])
                elif len(fields) == 3:
                    ground[net] += float(fields[2])
    if scale is None:
        sys.exit(f"clock_coupling: no *C_UNIT in {path}")
    if not ground:
        sys.exit(f"clock_coupling: no clk_link_spine net in {path}")
    print(f"clock_coupling.py {path}")
    print(f"clk_link_spine* to clk_ring*: {sum(coupling.values()) * scale:.2f} fF over {len(ground)} spine nets")
    for (net, other), value in sorted(coupling.items(), key=lambda item: -item[1])[:5]:
        print(f"  {net} to {other}: {value * scale:.2f} fF; {net} to ground {ground[net] * scale:.2f} fF")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
