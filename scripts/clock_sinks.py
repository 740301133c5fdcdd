"""Sums up scripts/clock_sinks.tcl's table: the spread over all sinks and over flip-flops alone, then
one line per leaf (the sink's driver and the cells above it), earliest first, with its sinks' count,
arrivals and extent.  python3 scripts/clock_sinks.py TABLE"""
import collections
import sys


def main(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            pin, cell, arrival, x, y, chain = fields
            rows.append((pin, cell, float(arrival), float(x), float(y), chain))
    if not rows:
        sys.exit(f"{path}: no sinks")
    arrivals = [row[2] for row in rows]
    flops = [row[2] for row in rows if not row[1].startswith("DLL")]
    print(f"{len(rows)} sinks: {min(arrivals):.1f} to {max(arrivals):.1f} ps, spread {max(arrivals) - min(arrivals):.1f} ps")
    if flops:
        print(f"{len(flops)} flip-flops: {min(flops):.1f} to {max(flops):.1f} ps, spread {max(flops) - min(flops):.1f} ps")
    leaves = collections.defaultdict(list)
    for row in rows:
        path_cells = [stage.split(":") for stage in row[5].split(" < ")]
        leaves[" < ".join(f"{name}@{arrival}" for name, _cell, arrival in path_cells)].append(row)
    for key, members in sorted(leaves.items(), key=lambda item: min(row[2] for row in item[1])):
        times = [row[2] for row in members]
        xs = [row[3] for row in members]
        ys = [row[4] for row in members]
        print(f"{len(members):4d} sinks {min(times):6.1f} to {max(times):6.1f} ps, x {min(xs):6.1f} to {max(xs):6.1f} um, "
              f"y {min(ys):6.1f} to {max(ys):6.1f} um: {key}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
