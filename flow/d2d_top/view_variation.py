#!/usr/bin/env python3
"""Adds the partition's own on-chip variation to the input check arcs of a partition view.

Usage: view_variation.py WRITTEN_LIB VARIATION_TSV OUT_LIB

WRITTEN_LIB is the view as write_timing_model wrote it (flow/d2d_top/abstract.tcl); VARIATION_TSV is
flow/d2d_top/view_variation.tcl's table for the same corner: for each input pin, check (setup, hold),
related clock and data edge (rise, fall), delta_ps = the pin's worst slack in the partition alone
without the derates minus with them. Each value of a pin's setup or hold constraint table (its
rise_constraint for a rising data edge, fall_constraint for a falling one, related to that clock)
gains delta_ps, which makes the check harder by the variation that the flat layout sees behind the
pin (architecture, Release 1.1, Views that carry on-chip variation). Delay arcs, clock tree paths,
capacitances and every other line stay as written: the top's SDC derates the delay arcs itself
(design review DR-10). The output differs from the input in those values and in the library comment.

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
            deltas[key] = max(LEAST_DELTA_PS, float(row["delta_ps"]))
    return deltas


def shift_values(text, delta):
    """The values(...) text with every number in its quoted lists raised by delta."""
    def shift(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"' + ", ".join(f"{value + delta:.{DIGITS}f}" for value in numbers) + '"'
    shifted, count = re.subn(r'"([^"]*)"', shift, text)
    if count == 0:
        raise ValueError(f"no quoted values in {text.strip()!r}")
    return shifted


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    written, variation, out_path = sys.argv[1:]
    deltas = read_deltas(variation)
    lines = open(written).read().split("\n")

    pin = related = check = edge = None
    used = set()
    missing = []
    corrected = 0
    values_open = None  # (index of the first line, delta) of a values(...) that spans lines
    out = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if values_open is not None:
            out.append(shift_values(line, values_open) if '"' in line else line)
            if stripped.endswith(");"):
                values_open = None
            continue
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
                line = shift_values(line, deltas[key])
                if not stripped.endswith(");"):
                    values_open = deltas[key]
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
    worst = max(deltas.items(), key=lambda item: item[1]) if deltas else (None, 0.0)
    print(f"VIEW VARIATION: {corrected} constraint tables of {written} raised by their pin's difference; "
          f"largest {worst[1]:.3f} ps at {worst[0]}; written to {out_path}")


if __name__ == "__main__":
    main()
