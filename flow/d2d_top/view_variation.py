#!/usr/bin/env python3
"""Adds the partition's own on-chip variation to the input check arcs of a partition view.

Usage: view_variation.py WRITTEN_LIB VARIATION_TSV OUT_LIB

WRITTEN_LIB is the view as write_timing_model wrote it (flow/d2d_top/abstract.tcl); VARIATION_TSV is
flow/d2d_top/view_variation.tcl's table for the same corner: for each input pin, check (setup, hold),
related clock and data edge (rise, fall), delta_ps = the pin's worst slack in the partition alone
without the derates minus with them. Each value of a pin's setup or hold constraint table (its
rise_constraint for a rising data edge, fall_constraint for a falling one, related to that clock)
gains delta_ps, which makes the check harder by the variation that the flat layout sees behind the
pin (Edisto-D2D specification, section Partition views). Delay arcs, clock tree paths,
capacitances and every other line stay as written: the top's SDC derates the delay arcs itself
(design review DR-10). The output differs from the input in those values and in the library comment.

The view's check tables have a row for each clock slew at the clock pin and a column for each data
slew at the pin (flow/d2d_top/view_slews.py). The table's difference is timed at 0 ps on both; each
row at a later clock slew also gains the derate times the partition's clock latency growth over the
first row (shift_values). A pin that both SDCs bound with set_max_delay -ignore_clock_latency (rst_n)
has its arc_ps in the table, one figure per data slew: its setup tables are set to them, on every row.

Stops (exit 1) on a check arc with no figure in the table and on a table it cannot read, so that no
view leaves the flow half corrected. Figures for checks that the view has no arc for (a crossing that
a set_max_delay bounds, from a pin of one clock to the other clock's registers) are listed and left.
"""
import re
import sys

# timing_type of a check arc -> the check whose slack gives its delta; recovery and removal are the
# writer's names for asynchronous pins' checks, which the session times as setup and hold
CHECK_OF_TYPE = {
    "setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold",
}
EDGE_OF_TABLE = {"rise_constraint": "rise", "fall_constraint": "fall"}
# a derated partition is never easier than the bare one; a negative difference (rounding, or a worst
# path that moves) is kept at 0 so that the correction never makes a view easier than written
LEAST_DELTA_PS = 0.0
# digits of the written values, as write_timing_model gives them
DIGITS = 5


def read_deltas(path):
    deltas = {}
    with open(path) as table:
        header = None
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            key = (row["pin"], row["check"], row["clock"], row["edge"])
            if row.get("arc_ps"):
                # a pin that a set_max_delay -ignore_clock_latency bounds: its arc is set, not raised
                deltas[key] = ("set", [float(value) for value in row["arc_ps"].split(",")])
            else:
                deltas[key] = ("shift", max(LEAST_DELTA_PS, float(row["delta_ps"])))
    return deltas


def read_clock_derate(path):
    """The derate of the partition's cells and nets, from the table's head: the clock tree's."""
    for line in open(path):
        if (match := re.match(r"# variation_derate\t([0-9.]+)", line)):
            return float(match.group(1))
    raise ValueError(f"{path} gives no variation_derate")


def shift_values(text, change, check=None, derate=0.0):
    """The values(...) text with every number in its quoted lists raised by change's delta, or set to
    its value ('set').

    A table with a row for each clock slew (flow/d2d_top/view_slews.py; the first row at 0 ps, the
    slew that view_variation.tcl times at) has each later row raised by derate times the growth of
    the partition's clock latency from the first row, which that row's values give: the setup arc
    falls and the hold arc rises by it. The derates make the capture clock early for setup and late
    for hold, so their difference grows with the latency (0.9 ps on phy_rx_lane at SS, T16)."""
    how, amount = change
    rows = [[float(value) for value in group.split(",")] for group in re.findall(r'"([^"]*)"', text)]
    if not rows:
        raise ValueError(f"no quoted values in {text.strip()!r}")
    first = rows[0]
    index = iter(range(len(rows)))

    def shift(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        row = next(index)
        if how == "set":
            # one row of the table: the arc at each data slew of its columns
            if len(amount) != len(numbers):
                raise ValueError(f"{len(amount)} arcs for a row of {len(numbers)} values")
            return '"' + ", ".join(f"{value:.{DIGITS}f}" for value in amount) + '"'
        shifted = []
        for column, value in enumerate(numbers):
            growth = 0.0
            if row > 0 and check in ("setup", "hold"):
                growth = first[column] - value if check == "setup" else value - first[column]
            shifted.append(value + amount + derate * max(0.0, growth))
        return '"' + ", ".join(f"{value:.{DIGITS}f}" for value in shifted) + '"'
    return re.sub(r'"([^"]*)"', shift, text)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    written, variation, out_path = sys.argv[1:]
    deltas = read_deltas(variation)
    lines = open(written).read().split("\n")

    pin = related = check = edge = None
    index_first = None
    clock_derate = read_clock_derate(variation)
    used = set()
    missing = []
    corrected = 0
    out = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin, related, check, edge = match.group(1), None, None, None
        elif stripped.startswith("timing()"):
            related, check, edge = None, None, None
        elif (match := re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)):
            related = match.group(1)
        elif (match := re.match(r"timing_type\s*:\s*(\w+)", stripped)):
            check = CHECK_OF_TYPE.get(match.group(1))
        elif (match := re.match(r"(\w+)\s*\(", stripped)) and match.group(1) in EDGE_OF_TABLE:
            edge = EDGE_OF_TABLE[match.group(1)]
            index_first = None
        elif stripped.startswith("index_1(") and edge is not None:
            index_first = float(re.findall(r'"([^"]*)"', stripped)[0].split(",")[0])
        elif stripped.startswith("comment") and number < 5:
            line = re.sub(r'"[^"]*"', '"input setup and hold checks raised by the partition\'s own variation, '
                          'flow/d2d_top/view_variation.py"', line)
        elif stripped.startswith("values(") and check is not None and edge is not None:
            key = (pin, check, related, edge)
            if key not in deltas:
                missing.append(key)
            else:
                used.add(key)
                corrected += 1
                if not stripped.endswith(");"):
                    raise ValueError(f"line {number}: a values() that spans lines")
                if index_first not in (None, 0.0):
                    raise ValueError(f"line {number}: a table whose first clock slew is {index_first} ps, not 0")
                line = shift_values(line, deltas[key], check, clock_derate)
        elif stripped == "}" and edge is not None:
            edge = None
        out.append(line)

    unused = sorted(set(deltas) - used)
    for key in missing:
        print("VIEW VARIATION: no figure for %s %s to %s, %s" % key, file=sys.stderr)
    for key in unused:
        print("VIEW VARIATION: figure for %s %s to %s, %s left, the view has no such arc" % key)
    if missing:
        print(f"VIEW VARIATION FAIL: {len(missing)} check arcs of {written} without a figure", file=sys.stderr)
        sys.exit(1)
    with open(out_path, "w") as out_file:
        out_file.write("\n".join(out))
    shifts = {key: amount for key, (how, amount) in deltas.items() if how == "shift"}
    worst = max(shifts.items(), key=lambda item: item[1]) if shifts else (None, 0.0)
    for key, (how, amount) in sorted(deltas.items()):
        if how == "set":
            print("VIEW VARIATION: %s %s to %s, %s set to the bound's arc" % key
                  + " " + ", ".join(f"{value:.3f}" for value in amount) + " ps")
    print(f"VIEW VARIATION: {corrected} constraint tables of {written} raised by their pin's difference; "
          f"largest {worst[1]:.3f} ps at {worst[0]}; written to {out_path}")


if __name__ == "__main__":
    main()
