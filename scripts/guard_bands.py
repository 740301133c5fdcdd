"""Guard bands of one revision: sign-off's figures and the flat check's lines against scripts/guard_bands.toml.

Reads the sign-off run folders of both levels (report.json, as `signoff run` writes it) and the
flat check's logs (scripts/checks.mk, check-flat-timing: SS_func.log and FF_func.log), and prints
one line per guard band: MET, MISS, or LISTED where guard_bands.toml lists the miss with its best
figure and cause. It ends GUARD BANDS PASS when no band is missed unlisted, and fails (exit 1) on a
miss, and on any figure it cannot find or read (exit 2): a report without its electrical, slack or
routing check, a flat log without its boundary or clock lines.

usage: guard_bands.py --signoff DIR [--signoff DIR ...] --flat-dir DIR [--limits FILE]
"""
import argparse
import json
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))


class Unreadable(Exception):
    """A figure that the check needs is missing or cannot be parsed."""


def electrical(report, share):
    """(check name, figure text, ok) for each slew and capacitance item of the report."""
    check = report["checks"].get("electrical")
    if not check or not check.get("items"):
        raise Unreadable(f"{report['name']}: no electrical items")
    rows = []
    for item in check["items"]:
        name = item["name"]
        if not name.startswith(("slew/", "capacitance/")):
            continue
        match = re.search(r"worst (\S+) ([\d.]+) (ns|fF) \(at most ([\d.]+)\)", item["text"])
        if not match:
            raise Unreadable(f"{report['name']}: electrical item {name} reads '{item['text']}'")
        pin, value, unit, limit = match.group(1), float(match.group(2)), match.group(3), float(match.group(4))
        scale = 1000.0 if unit == "ns" else 1.0
        unit_out = "ps" if unit == "ns" else "fF"
        ratio = value / limit
        text = (f"{value * scale:.1f} {unit_out} at {pin}, {100 * ratio:.1f}% of {limit * scale:.1f} {unit_out} "
                f"(at most {100 * share:.0f}%)")
        rows.append((f"{report['name']} {name}", text, ratio <= share))
    if not rows:
        raise Unreadable(f"{report['name']}: no slew or capacitance item")
    return rows


def slack(report, setup_ps, hold_ps):
    figures = report["checks"].get("slack", {}).get("figures", {})
    rows = []
    for kind, bound in (("setup", setup_ps), ("hold", hold_ps)):
        key = f"{kind}_slack_ns"
        if key not in figures:
            raise Unreadable(f"{report['name']}: no figure {key} in its slack check")
        value = 1000.0 * figures[key]["value"]
        rows.append((f"{report['name']} {kind}", f"{value:+.1f} ps (at least {bound:+.1f} ps)", value >= bound))
    return rows


def routing(report):
    check = report["checks"].get("routing")
    if not check or check.get("status") in (None, "n/a"):
        raise Unreadable(f"{report['name']}: no routing check")
    failed = [item["name"] + ": " + item["text"] for item in check.get("items", []) if item["status"] != "pass"]
    text = "every routing item passes" if not failed else "; ".join(failed)
    return [(f"{report['name']} routing", text, check["status"] == "pass" and not failed)]


def flat(flat_dir, limits):
    rows = []
    logs = {}
    for corner in ("SS", "FF"):
        path = os.path.join(flat_dir, f"{corner}_func.log")
        if not os.path.exists(path):
            raise Unreadable(f"no flat log {path}")
        with open(path) as f:
            logs[corner] = f.read()
    pattern = {"setup": r"^boundary setup slack (-?[\d.]+) ps \(SS func\)", "hold": r"^boundary hold slack (-?[\d.]+) ps \(FF func\)"}
    corner_of = {"setup": "SS", "hold": "FF"}
    for kind in ("setup", "hold"):
        match = re.search(pattern[kind], logs[corner_of[kind]], re.M)
        if not match:
            raise Unreadable(f"flat {corner_of[kind]} func log has no boundary {kind} line")
        value = float(match.group(1))
        bound = limits[f"flat_{kind}_ps"]
        rows.append((f"flat {kind} {corner_of[kind]}", f"{value:+.1f} ps at the partitions' boundary (at least {bound:+.1f} ps)",
                     value >= bound))
    match = re.search(r"^clk_link: \d+ registers at SS, insertion ([\d.]+) to ([\d.]+) ps", logs["SS"], re.M)
    if not match:
        raise Unreadable("flat SS func log has no clk_link insertion line")
    late = float(match.group(2))
    rows.append(("insertion clk_link SS", f"{late:.1f} ps (at most {limits['insertion_ps']:.1f} ps)", late <= limits["insertion_ps"]))
    for corner in ("SS", "FF"):
        match = re.search(rf"^clk_ring: \d+ registers at {corner}, insertion [\d.]+ to [\d.]+ ps, skew ([\d.]+) ps", logs[corner], re.M)
        if not match:
            raise Unreadable(f"flat {corner} func log has no clk_ring skew line")
        skew = float(match.group(1))
        rows.append((f"skew clk_ring {corner}", f"{skew:.1f} ps (at most {limits['ring_skew_ps']:.1f} ps)",
                     skew <= limits["ring_skew_ps"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", action="append", required=True, help="a sign-off run folder with report.json")
    parser.add_argument("--flat-dir", required=True, help="the flat check's folder with SS_func.log and FF_func.log")
    parser.add_argument("--limits", default=os.path.join(HERE, "guard_bands.toml"))
    args = parser.parse_args()
    with open(args.limits, "rb") as f:
        limits = tomllib.load(f)
    listed = {entry["check"]: entry for entry in limits.get("listed", [])}
    rows = []
    try:
        for folder in args.signoff:
            path = os.path.join(folder, "report.json")
            if not os.path.exists(path):
                raise Unreadable(f"no sign-off report {path}")
            with open(path) as f:
                report = json.load(f)
            rows += electrical(report, limits["electrical_share"])
            rows += slack(report, limits["setup_ps"], limits["hold_ps"])
            rows += routing(report)
        rows += flat(args.flat_dir, limits)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"GUARD BANDS FAIL: cannot read a figure: {error}")
        return 2
    misses = 0
    for name, text, ok in rows:
        if ok:
            print(f"MET     {name}: {text}")
        elif name in listed:
            entry = listed[name]
            print(f"LISTED  {name}: {text}; best {entry['best']}; cause: {entry['cause']}")
        else:
            print(f"MISS    {name}: {text}")
            misses += 1
    if misses:
        print(f"GUARD BANDS FAIL: {misses} of {len(rows)} bands missed and not listed")
        return 1
    print(f"GUARD BANDS PASS: {len(rows)} bands met or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
