#!/usr/bin/env python3
"""The partitions' views against the flat layout at every partition boundary pin, in func.

Usage: view_vs_flat.py DIR

DIR holds scripts/view_vs_flat.tcl's four tables: views_SS.tsv, flat_SS.tsv (setup is read at SS) and
views_FF.tsv, flat_FF.tsv (hold is read at FF). A pin fails where the slack read on the views exceeds
the flat slack by more than MARGIN_PS, or where the flat layout times a check at the pin and the views
time none: the top's sign-off on the views would then pass what the flat layout does not (design
review DR-10). One FAIL line per pin and check; exit 1 on any, and on a table that is missing or empty.
A pin that the views time and the flat layout does not is no miss (the views are then the harder).
"""
import os
import sys

# architecture, Release 1.1, Views that carry on-chip variation: at every boundary pin, in func, the
# slack read on the views exceeds the flat slack by at most 1 ps
MARGIN_PS = 1.0
# (check, corner, column): DR-10's test, setup at the slow corner and hold at the fast one
CHECKS = (("setup", "SS", "setup_ps"), ("hold", "FF", "hold_ps"))
# the partition's clock pins (architecture, Fixed names): the views time no data check at them, and flat
# their loads are the tree's buffers, whose slack is every register path's; no data path ends there
CLOCK_PINS = ("clk_link", "clk_ring")
# pins listed after the misses, the views' easiest reading against flat first, for the record
SHOWN = 10


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"VIEW VS FLAT FAIL: {path} does not exist")
    rows = {}
    header = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        sys.exit(f"VIEW VS FLAT FAIL: {path} lists no pin")
    return rows


def number(text):
    return None if text in (None, "none") else float(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    failures = []
    for check, corner, column in CHECKS:
        views = read_table(os.path.join(folder, f"views_{corner}.tsv"))
        flat = read_table(os.path.join(folder, f"flat_{corner}.tsv"))
        if set(views) != set(flat):
            only = sorted(set(views) ^ set(flat))
            sys.exit(f"VIEW VS FLAT FAIL: the {corner} tables list different pins, {len(only)} apart, e.g. {only[:3]}")
        compared = []
        for pin in sorted(views):
            if pin.rsplit("/", 1)[-1] in CLOCK_PINS:
                continue
            on_views = number(views[pin][column])
            on_flat = number(flat[pin][column])
            if on_flat is None:
                continue
            if on_views is None:
                failures.append(f"FAIL {pin} {check} {corner}: flat {on_flat:.1f} ps, no check on the views")
                continue
            excess = on_views - on_flat
            compared.append((excess, pin, on_views, on_flat))
            if excess > MARGIN_PS:
                failures.append(f"FAIL {pin} {check} {corner}: views {on_views:.1f} ps, flat {on_flat:.1f} ps, "
                                f"views easier by {excess:.1f} ps (margin {MARGIN_PS:.1f} ps)")
        compared.sort(reverse=True)
        misses = sum(1 for excess, *_ in compared if excess > MARGIN_PS)
        print(f"{check} {corner}: {len(compared)} pins timed on both, {misses} read more than {MARGIN_PS:.1f} ps "
              f"easier on the views; views minus flat from {compared[-1][0]:+.1f} to {compared[0][0]:+.1f} ps")
        for excess, pin, on_views, on_flat in compared[:SHOWN]:
            print(f"  {pin} {check} {corner}: views {on_views:.1f} ps, flat {on_flat:.1f} ps, {excess:+.1f} ps")
    for line in failures:
        print(line)
    if failures:
        print(f"VIEW VS FLAT FAIL: {len(failures)} pin checks read easier on the views than flat")
        sys.exit(1)
    print("VIEW VS FLAT PASS")


if __name__ == "__main__":
    main()
