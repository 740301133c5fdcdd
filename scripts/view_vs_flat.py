#!/usr/bin/env python3
"""The partitions' views against the flat layout at every partition boundary pin, in func.

Usage: view_vs_flat.py DIR

DIR holds scripts/view_vs_flat.tcl's four tables: views_SS.tsv, flat_SS.tsv (setup is read at SS) and
views_FF.tsv, flat_FF.tsv (hold is read at FF). A pin fails where the slack read on the views exceeds
the flat slack by more than MARGIN_PS, or where the flat layout times a check at the pin and the views
time none: the top's sign-off on the views would then pass what the flat layout does not (design
review DR-10). One FAIL line per pin and check; exit 1 on any, and on a table that is missing or empty.
A pin that the views time and the flat layout does not is no miss (the views are then the harder).

Both tables of a corner must count the port budgets from the same register clock pin for each clock
(their '# reference' lines): else the two sessions time the ports from different references and the
difference is the comparison's, not the views' (exit 1). The difference of that pin's clock arrival
between the sessions is printed: it is in every port's slack and is the views' own (the top's clock
tree read with the views' clock pin loads). A summary per pin class follows the figures.
"""
import os
import re
import sys

# Edisto-D2D specification, section Partition views: at every boundary pin, in func, the
# slack read on the views exceeds the flat slack by at most 1 ps
MARGIN_PS = 1.0
# (check, corner, column): DR-10's test, setup at the slow corner and hold at the fast one
CHECKS = (("setup", "SS", "setup_ps"), ("hold", "FF", "hold_ps"))
# the partition's clock pins (Edisto-D2D specification, section Clocks, resets and modes): the views time no
# data check at them, and flat
# their loads are the tree's buffers, whose slack is every register path's; no data path ends there
CLOCK_PINS = ("clk_link", "clk_ring")
# pins listed after the misses, the views' easiest reading against flat first, for the record
SHOWN = 10


def read_table(path):
    """({pin: {column: text}}, {clock: (reference pin, early ps, late ps)}) of one session's table."""
    if not os.path.exists(path):
        sys.exit(f"VIEW VS FLAT FAIL: {path} does not exist")
    rows = {}
    references = {}
    header = None
    for line in open(path):
        if line.startswith("# reference\t"):
            _, clock, pin, early, late = line.rstrip("\n").split("\t")
            references[clock] = (pin, float(early), float(late))
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        sys.exit(f"VIEW VS FLAT FAIL: {path} lists no pin")
    if not references:
        sys.exit(f"VIEW VS FLAT FAIL: {path} names no port reference")
    return rows, references


def pin_class(pin):
    """The port's name without its partition and bit: gen_chan[1].u_chan/fab_tx_data[7] -> fab_tx_data."""
    return re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])


def same_reference(corner, on_views, on_flat):
    """Exit 1 unless both sessions count the port budgets from one pin per clock; print its arrivals."""
    if set(on_views) != set(on_flat):
        sys.exit(f"VIEW VS FLAT FAIL: {corner}: the views reference {sorted(on_views)}, flat {sorted(on_flat)}")
    for clock in sorted(on_views):
        view_pin, view_early, view_late = on_views[clock]
        flat_pin, flat_early, flat_late = on_flat[clock]
        if view_pin != flat_pin:
            sys.exit(f"VIEW VS FLAT FAIL: {corner}: {clock}'s port budgets count from {view_pin} on the views "
                     f"and from {flat_pin} flat: the sessions do not compare like with like")
        print(f"reference {clock} {corner}: {view_pin}, arrival early / late views {view_early:.1f} / "
              f"{view_late:.1f} ps, flat {flat_early:.1f} / {flat_late:.1f} ps")


def number(text):
    return None if text in (None, "none") else float(text)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    failures = []
    classes = {}  # (check, corner, class) -> [pins compared, misses, (worst excess, pin), [excesses]]
    for check, corner, column in CHECKS:
        views, views_reference = read_table(os.path.join(folder, f"views_{corner}.tsv"))
        flat, flat_reference = read_table(os.path.join(folder, f"flat_{corner}.tsv"))
        same_reference(corner, views_reference, flat_reference)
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
                tally = classes.setdefault((check, corner, pin_class(pin)), [0, 0, (float("inf"), pin), []])
                tally[0] += 1
                tally[1] += 1
                tally[2] = (float("inf"), pin)
                failures.append(f"FAIL {pin} {check} {corner}: flat {on_flat:.1f} ps, no check on the views")
                continue
            excess = on_views - on_flat
            compared.append((excess, pin, on_views, on_flat))
            tally = classes.setdefault((check, corner, pin_class(pin)), [0, 0, (excess, pin), []])
            tally[0] += 1
            tally[1] += excess > MARGIN_PS
            tally[2] = max(tally[2], (excess, pin))
            tally[3].append(excess)
            if excess > MARGIN_PS:
                failures.append(f"FAIL {pin} {check} {corner}: views {on_views:.1f} ps, flat {on_flat:.1f} ps, "
                                f"views easier by {excess:.1f} ps (margin {MARGIN_PS:.1f} ps)")
        compared.sort(reverse=True)
        misses = sum(1 for excess, *_ in compared if excess > MARGIN_PS)
        print(f"{check} {corner}: {len(compared)} pins timed on both, {misses} read more than {MARGIN_PS:.1f} ps "
              f"easier on the views; views minus flat from {compared[-1][0]:+.1f} to {compared[0][0]:+.1f} ps")
        for excess, pin, on_views, on_flat in compared[:SHOWN]:
            print(f"  {pin} {check} {corner}: views {on_views:.1f} ps, flat {on_flat:.1f} ps, {excess:+.1f} ps")
    print("by pin class: pins, pins failing, views minus flat least / median / most (ps), the most at")
    for (check, corner, name), (count, misses, (excess, pin), excesses) in sorted(classes.items()):
        excesses.sort()
        spread = (f"{excesses[0]:+.1f} / {excesses[len(excesses) // 2]:+.1f} / {excesses[-1]:+.1f} ps"
                  if excesses else "no pin timed on the views")
        print(f"  class {check} {corner} {name}: {count} pins, {misses} failing, {spread}, the most at {pin}")
    for line in failures:
        print(line)
    if failures:
        print(f"VIEW VS FLAT FAIL: {len(failures)} pin checks read easier on the views than flat")
        sys.exit(1)
    print("VIEW VS FLAT PASS")


if __name__ == "__main__":
    main()
