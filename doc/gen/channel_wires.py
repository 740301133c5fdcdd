"""Detailed-route wire of a routed partition in the channels beside the replay macros, by layer
and by the kind of net, read from the layout's DEF.

Usage: channel_wires.py DEF OUT_JSON [START_DEF]

Regions, from the macros' places in the DEF (four fakeregfile_64x64 in one row, pins on their
west edges; partition floorplan, Macros):
  pin channel k  the pin channel west of macro k: from the core's west edge (k = 0) or macro k-1's
                 east edge to macro k's west edge, over the macro row's height
  pin edge k     the last PIN_EDGE_UM of channel k, beside macro k's pins
  over macro k   the macro itself (it blocks M1 to M4, so only M5 and M6 cross it)
A wire counts in a region for the length of its centre line inside the region. Track occupancy is
that length over the region's track length on the layer (area over the layer's pitch), blockages
not taken off.

Kinds of net, from the instances and ports on the net, the first that applies:
  clock        a net of the clock trees (name clknet_*, or clk_link / clk_ring)
  macro        a net on a pin of a replay macro (data in and out, addresses, enables)
  lane+bond    a net on the lane units (u_lane_steer, u_lane_restore) or a PHY port, and on the
               bond monitor (u_bond_mon): tx_prbs, rx_raw
  lane         a net on the lane units or a PHY port, not on the bond monitor
  bond         a net on the bond monitor alone (its checkers, counters and charging logic)
  other        the rest (flit band, ring, scan, repair buffers between them)
Buffers that repair added keep a unit's prefix only when repair named them so; a net whose only
cells are such buffers counts as other.

With START_DEF (revision A's DEF), the cells in DEF and not in START_DEF, fillers and taps left
out by their masters, are the ECO's cells: their count, places and bounding box are reported,
and the number of nets on them.
The script stops (exit 1) when the DEF has no replay macro or no routed net.
"""

import json
import re
import sys

MACRO_MASTER = "fakeregfile_64x64"
PIN_EDGE_UM = 2.28  # four gcells of 0.57 um beside the macro's pins (global route's grid)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
# track pitch per layer in um, from the global router's log (GRT-0088, 5_2_global_route.log)
PITCH_UM = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064}
LANE_PREFIXES = ("u_lane_steer/", "u_lane_restore/")
BOND_PREFIX = "u_bond_mon/"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)", re.IGNORECASE)  # masters without logic


def fail(message):
    print(f"CHANNEL WIRES FAIL: {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    comp_text = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", comp_text, re.M):
        components[name] = (master, float(x) / units, float(y) / units, orient)
    nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    return units, die, components, nets_text


def parse_nets(nets_text, units):
    """Yield (name, [(inst, pin)], [(layer, x0, y0, x1, y1)]) for every net."""
    for block in nets_text.split("\n    - ")[1:]:
        block = block.replace("\n", " ")
        head, _, routing = block.partition("+ ROUTED")
        name = head.split(None, 1)[0]
        conns = re.findall(r"\( (\S+) (\S+) \)", head)
        segments = []
        if routing:
            routing = re.split(r" \+ (?!ROUTED)", routing)[0]
            for part in routing.split(" NEW "):
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split(" RECT ")[0])
                previous = None
                for px, py in points:
                    x = previous[0] if px == "*" else float(px) / units
                    y = previous[1] if py == "*" else float(py) / units
                    if previous is not None and (x, y) != previous:
                        segments.append((layer, previous[0], previous[1], x, y))
                    previous = (x, y)
        yield name, conns, segments


def kind_of(name, conns, macros):
    if name.startswith("clknet_") or name in ("clk_link", "clk_ring"):
        return "clock"
    insts = [inst for inst, _ in conns]
    if any(inst in macros for inst in insts):
        return "macro"
    lane = any(inst.startswith(LANE_PREFIXES) for inst in insts) or \
        any(inst == "PIN" and pin.startswith("phy_") for inst, pin in conns)
    bond = any(inst.startswith(BOND_PREFIX) for inst in insts)
    if lane and bond:
        return "lane+bond"
    if lane:
        return "lane"
    if bond:
        return "bond"
    return "other"


def clipped_length(segment, box):
    _, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0.0
        low, high = sorted((y0, y1))
        return max(0.0, min(high, by1) - max(low, by0))
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, bx1) - max(low, bx0))
    return 0.0  # no diagonal wires in this layout


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: channel_wires.py DEF OUT_JSON [START_DEF]")
    def_path, out_path = sys.argv[1:3]
    units, die, components, nets_text = read_def(def_path)
    macros = {name: c for name, c in components.items() if c[0] == MACRO_MASTER}
    if not macros:
        fail(f"no {MACRO_MASTER} in {def_path}")
    macro_w, macro_h = 8.36, 28.0  # the macro's LEF size (partition floorplan, Outline)
    ordered = sorted(macros.items(), key=lambda item: item[1][1])
    core_x0 = 1.08  # the core margin (partition floorplan, Outline)
    regions = {}
    previous_east = core_x0
    for index, (name, (_, x, y, _)) in enumerate(ordered):
        regions[f"pin channel {index}"] = (previous_east, y, x, y + macro_h)
        regions[f"pin edge {index}"] = (x - PIN_EDGE_UM, y, x, y + macro_h)
        regions[f"over macro {index}"] = (x, y, x + macro_w, y + macro_h)
        previous_east = x + macro_w

    totals = {region: {layer: 0.0 for layer in LAYERS} for region in regions}
    by_kind = {region: {} for region in regions}
    nets_in = {region: set() for region in regions}
    die_length = {layer: 0.0 for layer in LAYERS}
    routed = 0
    eco_cells = set()
    start_names = None
    if len(sys.argv) == 4:
        _, _, start_components, _ = read_def(sys.argv[3])
        start_names = set(start_components)
        eco_cells = {name for name in components if name not in start_names and not PHYSICAL_ONLY.match(components[name][0])}
    eco_nets = 0
    for name, conns, segments in parse_nets(nets_text, units):
        if segments:
            routed += 1
        kind = kind_of(name, conns, macros)
        if eco_cells and any(inst in eco_cells for inst, _ in conns):
            eco_nets += 1
        for segment in segments:
            layer = segment[0]
            if layer not in die_length:
                continue
            die_length[layer] += abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
            for region, box in regions.items():
                length = clipped_length(segment, box)
                if length > 0.0:
                    totals[region][layer] += length
                    by_kind[region][kind] = by_kind[region].get(kind, 0.0) + length
                    nets_in[region].add(name)
    if not routed:
        fail(f"no routed net in {def_path}")

    result = {"def": def_path, "die_um": die, "routed_nets": routed, "pitch_um": PITCH_UM,
              "pin_edge_um": PIN_EDGE_UM, "die_wire_um": die_length, "regions": {}}
    for region, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        result["regions"][region] = {
            "box_um": box,
            "wire_um": totals[region],
            "occupancy_pct": {layer: 100.0 * totals[region][layer] * PITCH_UM[layer] / area for layer in LAYERS},
            "wire_by_kind_um": by_kind[region],
            "nets": len(nets_in[region]),
        }
    if start_names is not None:
        boxes = [components[name] for name in eco_cells]
        result["eco"] = {"cells": len(eco_cells), "nets_on_them": eco_nets}
        if boxes:
            xs = [c[1] for c in boxes]
            ys = [c[2] for c in boxes]
            result["eco"]["bbox_um"] = [min(xs), min(ys), max(xs), max(ys)]
            result["eco"]["mean_um"] = [sum(xs) / len(xs), sum(ys) / len(ys)]
            result["eco"]["places_um"] = sorted([round(c[1], 3), round(c[2], 3)] for c in boxes)
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print(f"CHANNEL WIRES PASS: {routed} routed nets, {len(regions)} regions -> {out_path}")


if __name__ == "__main__":
    main()
