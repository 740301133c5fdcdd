#!/usr/bin/env python3
"""Pin classes of make check-view-vs-flat, with the spread that scripts/view_vs_flat.py leaves out.

Usage: view_vs_flat_classes.py DIR [DIR_BEFORE]

DIR holds scripts/view_vs_flat.tcl's four tables (views_SS.tsv, flat_SS.tsv, views_FF.tsv,
flat_FF.tsv). For each check (setup at SS, hold at FF) and pin class (the port's name without
partition and bit), over the pins that both sessions time: the pins, those failing (views easier
than flat by more than 1 ps, or timed flat and not on the views, as scripts/view_vs_flat.py counts
them) and views minus flat in ps at the median, the 95th percentile and the most, with the pin of
the most. With DIR_BEFORE, the same columns of that folder follow. It wrote
runs/t16_top_route/view_vs_flat_classes.txt (its head names the folders).
"""
import os
import re
import sys

# scripts/view_vs_flat.py's margin and checks (Edisto-D2D specification, section Partition views)
MARGIN_PS = 1.0
CHECKS = (("setup", "SS", "setup_ps"), ("hold", "FF", "hold_ps"))
CLOCK_PINS = ("clk_link", "clk_ring")


def table(path):
    rows, header = {}, None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        sys.exit(f"VIEW VS FLAT CLASSES FAIL: {path} lists no pin")
    return rows


def pin_class(pin):
    return re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]


def classes(folder):
    found = {}
    for check, corner, column in CHECKS:
        views = table(os.path.join(folder, f"views_{corner}.tsv"))
        flat = table(os.path.join(folder, f"flat_{corner}.tsv"))
        for pin, row in views.items():
            if pin.rsplit("/", 1)[-1] in CLOCK_PINS or flat[pin][column] == "none":
                continue
            entry = found.setdefault((check, corner, pin_class(pin)), {"excess": [], "failing": 0})
            if row[column] == "none":
                entry["failing"] += 1
                continue
            excess = float(row[column]) - float(flat[pin][column])
            entry["excess"].append((excess, pin))
            entry["failing"] += excess > MARGIN_PS
    return found


def summary(entry):
    values = [excess for excess, _ in entry["excess"]]
    most, pin = max(entry["excess"])
    return (f"{entry['failing']:5d} {percentile(values, 0.5):+7.1f} {percentile(values, 0.95):+7.1f} "
            f"{most:+7.1f}  {pin}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    now = classes(sys.argv[1])
    before = classes(sys.argv[2]) if len(sys.argv) == 3 else None
    print(f"# {sys.argv[1]}" + (f" against {sys.argv[2]}" if before else ""))
    print("# check corner class pins | failing median p95 most (ps) most_at" + (" | before: the same" if before else ""))
    for key in sorted(now):
        line = f"{key[0]:5s} {key[1]} {key[2]:13s} {len(now[key]['excess']):5d} | {summary(now[key])}"
        if before and key in before:
            line += f" | {summary(before[key])}"
        print(line)
    total = sum(entry["failing"] for entry in now.values())
    print(f"failing pin checks: {total}" + (f" (before {sum(e['failing'] for e in before.values())})" if before else ""))


if __name__ == "__main__":
    main()
