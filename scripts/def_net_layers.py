"""Length of one net's routed wire in a DEF, by layer, for the run records' traces.

Usage: python3 scripts/def_net_layers.py DEF NET

Sums each routed segment's length (its points' Manhattan steps, '*' repeating the previous
coordinate) under ROUTED and NEW, per metal layer, in um (the DEF's UNITS DISTANCE MICRONS). Exit 1
when the net or the units line is not found.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    path, name = sys.argv[1], sys.argv[2]
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    start = text.find(f"\n    - {name} ")
    if not units or start < 0:
        print(f"DEF NET LAYERS FAIL: {'no net ' + name if units else 'no UNITS line'} in {path}")
        return 1
    end = text.find(";", text.find("ROUTED", start))
    body = text[start:end]
    if "ROUTED" not in body:
        print(f"DEF NET LAYERS FAIL: net {name} has no routed wire in {path}")
        return 1
    lengths = {}
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b", body[body.find("ROUTED") - 2:]):
        statement = statement.strip()
        layer = re.match(r"(M\d+)\b", statement)
        if not layer:
            continue
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        previous, length = None, 0
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        lengths[layer.group(1)] = lengths.get(layer.group(1), 0) + length / int(units.group(1))
    parts = ", ".join(f"{layer} {value:.1f} um" for layer, value in sorted(lengths.items()) if value)
    print(f"{name} in {path}: {parts}; {sum(lengths.values()):.1f} um in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
