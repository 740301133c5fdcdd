#!/usr/bin/env python3
"""Puts together the partition views that flow/d2d_top/abstract.tcl writes at several port slews.

Usage: view_slews.py SLEW_DIR CORNER ARRIVALS_TSV OUT_LIB

SLEW_DIR holds d2d_chan_CORNER_cC_dD.lib, one view of write_timing_model for each transition C (ps)
set on the clock ports and D on the data inputs; ARRIVALS_TSV is abstract.tcl's table of each
output's latest and earliest arrival at each clock slew. The views differ only in their numbers.
OUT_LIB is one view in which:

- every table takes the clock pin's transition as its first axis: a clock-to-output table (load
  axis) becomes input_net_transition x total_output_net_capacitance, a clock tree path's scalar a
  table of input_net_transition, and a check arc's scalar a table of related_pin_transition x
  constrained_pin_transition (the data pin's transition). The top reads each arc at the slews that
  its own tree and buffers give the pins.
- every clocked output gains a second arc from the same clock edge, its values the first's less the
  output's latest minus earliest arrival at that clock slew and output edge: the top's hold reads
  the earliest path out of the partition and its setup the latest. OpenSTA keeps one arc of a pin
  pair and timing type unless their sdf_cond differs, and then takes the later for max and the
  earlier for min; min_delay_flag marks the early arc for readers that use it (the convention of
  extracted timing models).

Stops (exit 1) if the views differ anywhere but in numbers, if a clock-to-output table moves with the
data slew, or if a clocked output has two arcs.
"""
import csv
import os
import re
import sys

# the early arc's SDF condition: a label that keeps it apart from the late arc, never a state
EARLY_SDF_COND = "early_clock_to_output"
DIGITS = 5


def fail(text):
    sys.exit(f"VIEW SLEWS FAIL: {text}")


def numbers(line):
    """The numbers of every quoted list on a values(...) or index_N(...) line."""
    return [[float(value) for value in group.split(",")] for group in re.findall(r'"([^"]*)"', line)]


def shape(line):
    """The line with its numbers taken out, to compare the views' structure."""
    return re.sub(r'"[^"]*"', '""', line)


def fmt(values):
    return ", ".join(f"{value:.{DIGITS}f}" for value in values)


def read_arrivals(path):
    spread = {}
    with open(path) as table:
        rows = csv.reader((line for line in table if not line.startswith("#")), delimiter="\t")
        header = next(rows)
        for fields in rows:
            row = dict(zip(header, fields))
            key = (row["pin"], row["output_edge"], float(row["clock_slew_ps"]))
            spread[key] = float(row["max_ps"]) - float(row["min_ps"])
    return spread


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    slew_dir, corner, arrivals_path, out_path = sys.argv[1:]
    pattern = re.compile(rf"d2d_chan_{corner}_c([0-9.]+)_d([0-9.]+)\.lib$")
    views = {(float(m.group(1)), float(m.group(2))): os.path.join(slew_dir, name)
             for name in os.listdir(slew_dir) if (m := pattern.match(name))}
    slews = sorted({clock for clock, _ in views})
    data_slews = sorted({data for _, data in views})
    if len(slews) < 2 or len(data_slews) < 2 or len(views) != len(slews) * len(data_slews):
        fail(f"{slew_dir} holds {len(views)} views of {corner}, not a grid of two clock and two data slews or more")
    grid = [(clock, data) for clock in slews for data in data_slews]
    texts = [open(views[key]).read().split("\n") for key in grid]
    if len({len(text) for text in texts}) != 1:
        fail("the views differ in length")
    # the view at each clock slew and the first data slew, and every data slew of each clock slew
    by_clock = [grid.index((clock, data_slews[0])) for clock in slews]
    rows_of = [[grid.index((clock, data)) for data in data_slews] for clock in slews]
    moved = 0
    spread = read_arrivals(arrivals_path)

    out = []
    templates = []   # 1-D load templates of the writer: name -> index line
    pin = direction = None
    timing_type = None
    group_kind = None  # 'delay', 'check', 'tree' while inside a table group
    table_name = None  # cell_rise, cell_fall, rise_transition, fall_transition
    timing_lines = None  # lines of the current clocked output timing group, late arc, as written out
    early_groups = {}  # pin -> count of clocked groups
    early_written = 0
    early_missing = []
    in_template = None
    for index in range(len(texts[0])):
        lines = [text[index] for text in texts]
        first = lines[0]
        if len({shape(line) for line in lines}) != 1:
            fail(f"line {index + 1} differs beyond its numbers: {first.strip()!r} / {lines[-1].strip()!r}")
        stripped = first.strip()
        new = first
        if (m := re.match(r"lu_table_template\((\w+)\)", stripped)):
            in_template = m.group(1)
        elif in_template and stripped.startswith("index_1("):
            templates.append((in_template, first))
        elif in_template and stripped == "}":
            in_template = None
        if (m := re.match(r'pin\("([^"]+)"\)\s*\{', stripped)):
            pin, direction, timing_type = m.group(1), None, None
        elif (m := re.match(r"direction\s*:\s*(\w+)", stripped)):
            direction = m.group(1)
        elif stripped.startswith("timing()"):
            timing_type = None
            timing_lines = []
        elif (m := re.match(r"timing_type\s*:\s*(\w+)", stripped)):
            timing_type = m.group(1)
        elif (m := re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                            r"\((\w+)\)\s*\{", stripped)):
            table_name, template = m.group(1), m.group(2)
            indent = first[:len(first) - len(first.lstrip())]
            if template == "scalar" and table_name in ("rise_constraint", "fall_constraint"):
                group_kind = "check"
                new = f"{indent}{table_name}(slew_check) {{"
            elif template == "scalar":
                group_kind = "tree"
                new = f"{indent}{table_name}(slew_tree) {{"
            else:
                group_kind = "delay"
                new = f"{indent}{table_name}(slew_{template}) {{"
        elif group_kind and stripped.startswith("index_1("):
            indent = first[:len(first) - len(first.lstrip())]
            loads = numbers(first)[0]
            new = f'{indent}index_1("{fmt(slews)}");\n{indent}index_2("{fmt(loads)}");'
        elif group_kind and stripped.startswith("values("):
            indent = first[:len(first) - len(first.lstrip())]
            every = [numbers(line) for line in lines]
            if not stripped.endswith(");"):
                fail(f"line {index + 1}: a values() that spans lines")
            if group_kind == "delay":
                if any(len(table) != 1 for table in every):
                    fail(f"line {index + 1}: a delay table of more than one row")
                for clock_views in rows_of:
                    base = every[clock_views[0]][0]
                    if any(max(abs(a - b) for a, b in zip(base, every[other][0])) > 0.001 for other in clock_views):
                        moved += 1
                rows = [every[view] for view in by_clock]
                new = f"{indent}values(" + ", ".join(f'"{fmt(row[0])}"' for row in rows) + ");"
            elif group_kind == "tree":
                rows = [every[view] for view in by_clock]
                new = f'{indent}index_1("{fmt(slews)}");\n{indent}values("{fmt([row[0][0] for row in rows])}");'
            else:
                if any(len(table) != 1 or len(table[0]) != 1 for table in every):
                    fail(f"line {index + 1}: a check scalar with more than one value")
                new = (f'{indent}index_1("{fmt(slews)}");\n{indent}index_2("{fmt(data_slews)}");\n{indent}values('
                       + ", ".join('"' + fmt([every[view][0][0] for view in clock_views]) + '"' for clock_views in rows_of)
                       + ");")
            if timing_lines is not None and timing_type in ("rising_edge", "falling_edge") and group_kind == "delay":
                # the early arc's table: the late one less the spread at each slew, for the output edge
                if table_name in ("cell_rise", "cell_fall"):
                    edge = "rise" if table_name == "cell_rise" else "fall"
                    early_rows = []
                    for slew, row in zip(slews, rows):
                        key = (pin, edge, slew)
                        if key not in spread:
                            early_rows = None
                            break
                        early_rows.append([value - spread[key] for value in row[0]])
                    timing_lines.append(("values", early_rows, indent))
                else:
                    timing_lines.append(("same", new))
                out.append(new)
                continue
        elif group_kind and stripped == "}":
            group_kind = None
        if timing_lines is not None:
            timing_lines.append(("same", new))
        out.append(new)
        # the end of a clocked output's timing group: the early arc follows it
        if timing_lines is not None and stripped == "}" and group_kind is None and len(timing_lines) > 1 \
                and timing_lines[0][1].strip().startswith("timing()") and _closes(timing_lines):
            if timing_type in ("rising_edge", "falling_edge") and direction == "output":
                early_groups[pin] = early_groups.get(pin, 0) + 1
                if any(kind == "values" and rows is None for kind, rows, *_ in timing_lines):
                    early_missing.append(pin)
                else:
                    for entry in timing_lines:
                        if entry[0] == "same":
                            out.append(entry[1])
                            if entry[1].strip().startswith("timing_type"):
                                indent = entry[1][:len(entry[1]) - len(entry[1].lstrip())]
                                out.append(f'{indent}sdf_cond : "{EARLY_SDF_COND}";')
                                out.append(f"{indent}min_delay_flag : true;")
                        else:
                            _, early_rows, indent = entry
                            out.append(f"{indent}values(" + ", ".join(f'"{fmt(row)}"' for row in early_rows) + ");")
                    early_written += 1
            timing_lines = None

    # templates: each 1-D load template of the writer gains a clock-slew axis; checks and tree paths
    # take the slew alone
    definitions = []
    for name, index_line in templates:
        indent = index_line[:len(index_line) - len(index_line.lstrip())]
        loads = numbers(index_line)[0]
        definitions += [f"  lu_table_template(slew_{name}) {{", f"{indent}variable_1 : input_net_transition;",
                        f"{indent}variable_2 : total_output_net_capacitance;", f'{indent}index_1("{fmt(slews)}");',
                        f'{indent}index_2("{fmt(loads)}");', "  }"]
    definitions += ["  lu_table_template(slew_check) {", "    variable_1 : related_pin_transition;",
                    "    variable_2 : constrained_pin_transition;",
                    f'    index_1("{fmt(slews)}");', f'    index_2("{fmt(data_slews)}");', "  }",
                    "  lu_table_template(slew_tree) {", "    variable_1 : input_net_transition;",
                    f'    index_1("{fmt(slews)}");', "  }"]
    first_template = next(i for i, line in enumerate(out) if line.strip().startswith("lu_table_template("))
    out[first_template:first_template] = definitions

    if moved:
        fail(f"{moved} clock-to-output tables move with the data inputs' slew")
    twice = sorted(p for p, count in early_groups.items() if count > 1)
    if twice:
        fail(f"{len(twice)} outputs with more than one clocked arc, e.g. {twice[:3]}")
    for number, line in enumerate(out[:5]):
        if line.strip().startswith("comment"):
            out[number] = re.sub(r'"[^"]*"', f'"written at clock slews {fmt(slews)} ps and data slews {fmt(data_slews)} ps, '
                                 'with early clock-to-output arcs, flow/d2d_top/view_slews.py"', line)
    with open(out_path, "w") as out_file:
        out_file.write("\n".join(out))
    for name in early_missing:
        print(f"VIEW SLEWS: no early arc for {name}: no latest and earliest arrival in {arrivals_path}")
    print(f"VIEW SLEWS: {len(views)} views of {corner}, clock slews {fmt(slews)} ps, data slews {fmt(data_slews)} ps; "
          f"{early_written} early arcs, "
          f"{len(early_missing)} outputs without; written to {out_path}")


def _closes(entries):
    """True when the timing group's braces balance: its last '}' has been read."""
    depth = 0
    for entry in entries:
        text = entry[1] if entry[0] == "same" else ""
        depth += text.count("{") - text.count("}")
    return depth == 0


if __name__ == "__main__":
    main()
