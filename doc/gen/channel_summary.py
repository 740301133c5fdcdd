"""Tables of global-route usage and detailed-route wire beside the replay macros, for revision A's run and
revision B, as an reStructuredText fragment that the congestion document includes.

Usage: CHAN_RUN=R8 channel_summary.py OUT_INC HEADER STORED_A STORED_B FRESH_A FRESH_B WIRES_A WIRES_B
CHAN_RUN names revision A's run in the tables' titles; it must be set.

STORED_* and FRESH_* are folders that doc/gen/channel_usage.tcl wrote (usage_LAYER.csv and
regions.txt), from the global route each database holds and from a new global route of each
placement; WIRES_* are the JSON files of doc/gen/channel_wires.py. HEADER names the databases,
runs and commits for the fragment's first line.

Regions follow the floorplan (partition floorplan, Macros and Room for revision B): the pin
channel west of each macro over the macro row's height, its last PIN_EDGE_UM beside the macro's
pins, the macro itself, the rows within BAND_UM north and south of the macro row, the revision B
region (block property eco_region), the box around revision B's cells in the pin channel that
holds most of them (a tenth left out on each side in x and in y), and the whole die. A gcell belongs to a region when its centre
does. A region's figure is the mean of its gcells' map values; the flow's 5_2_macro_congestion.rpt
counts instead every gcell that touches a macro's box grown by BAND_UM, so its figures differ by
up to about half a point. "full" counts gcells at FULL_PCT or more.
The script stops (exit 1) when a map or a region is missing or a region holds no gcell.
"""

import csv
import os
import json
import sys

LAYERS = ["All", "M2", "M3", "M4", "M5", "M6"]
PIN_EDGE_UM = 2.28  # four gcells of 0.57 um beside the macro's pins, as in channel_wires.py
BAND_UM = 10.0      # the flow's margin around each macro (global_route.tcl, macro_margin)
FULL_PCT = 99.99    # the map saturates at 100%
CHANGED_PCT = 1e-6  # a gcell whose value moved by more than this counts as changed
GCELL_UM = 0.57     # the global router's gcell (the maps' grid)
CLUSTER_TAIL = 0.1  # the cells' box leaves out a tenth of them on each side in x and in y


def fail(message):
    print(f"CHANNEL SUMMARY FAIL: {message}")
    sys.exit(1)


def read_map(folder, layer):
    path = f"{folder}/usage_{layer}.csv"
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader)
            return {tuple(float(v) for v in row[:4]): float(row[4]) for row in reader}
    except OSError as error:
        fail(f"{path}: {error}")


def read_regions(folder):
    macros = []
    places = {}
    with open(f"{folder}/regions.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "macro":
                macros.append((fields[1], [float(v) for v in fields[2:6]]))
            elif fields[0] in ("die", "core", "eco_region"):
                places[fields[0]] = [float(v) for v in fields[1:5]]
    if not macros or "eco_region" not in places:
        fail(f"{folder}/regions.txt lacks the macros or eco_region")
    macros.sort(key=lambda item: item[1][0])
    regions = []
    west = places["core"][0]
    for index, (_, (x0, y0, x1, y1)) in enumerate(macros):
        regions.append((f"pin channel {index}", (west, y0, x0, y1)))
        west = x1
    boxes = [box for _, box in macros]
    row_y0 = min(b[1] for b in boxes)
    row_y1 = max(b[3] for b in boxes)
    regions.append(("pin edges, four", [(b[0] - PIN_EDGE_UM, b[1], b[0], b[3]) for b in boxes]))
    for index, box in enumerate(boxes):
        regions.append((f"over macro {index}", tuple(box)))
    core = places["core"]
    regions.append((f"{BAND_UM:g} um north of the row", (core[0], row_y1, core[2], row_y1 + BAND_UM)))
    regions.append((f"{BAND_UM:g} um south of the row", (core[0], row_y0 - BAND_UM, core[2], row_y0)))
    regions.append(("revision B region", tuple(places["eco_region"])))
    regions.append(("whole die", tuple(places["die"])))
    return regions, macros


def inside(key, boxes):
    x = (key[0] + key[2]) / 2.0
    y = (key[1] + key[3]) / 2.0
    if isinstance(boxes, tuple):
        boxes = [boxes]
    return any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes)


def stats(maps, regions):
    keys = list(maps["All"])
    table = {}
    for name, boxes in regions:
        members = [k for k in keys if inside(k, boxes)]
        if not members:
            fail(f"region {name} holds no gcell")
        row = {layer: sum(maps[layer][k] for k in members) / len(members) for layer in LAYERS}
        row["full"] = sum(1 for k in members if maps["All"][k] >= FULL_PCT)
        row["gcells"] = len(members)
        table[name] = row
    return table


def list_table(out, title, header, rows, widths):
    out.append(f".. list-table:: {title}")
    out.append("   :header-rows: 1")
    out.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        for cell in row[1:]:
            out.append(f"     - {cell}")
    out.append("")


RUN = ""


def main():
    if len(sys.argv) != 9:
        fail("usage: CHAN_RUN=RUN channel_summary.py OUT_INC HEADER STORED_A STORED_B FRESH_A FRESH_B WIRES_A WIRES_B")
    global RUN
    RUN = os.environ.get("CHAN_RUN", "")
    if not RUN:
        fail("CHAN_RUN is not set: it names revision A's run in the tables' titles")
    out_path, header, stored_r7, stored_b, fresh_r7, fresh_b, wires_r7, wires_b = sys.argv[1:9]
    regions, _ = read_regions(stored_r7)
    with open(wires_b) as handle:
        eco_places = json.load(handle).get("eco", {}).get("places_um", [])
    if eco_places:
        # the cluster of revision B's cells in the busiest pin channel, one gcell around their corners
        counts = {}
        for name, boxes in regions:
            if name.startswith("pin channel"):
                counts[name] = [p for p in eco_places if inside((p[0], p[1], p[0], p[1]), boxes)]
        busiest = max(counts, key=lambda n: len(counts[n]))
        xs = sorted(p[0] for p in counts[busiest])
        ys = sorted(p[1] for p in counts[busiest])
        low = int(CLUSTER_TAIL * len(xs))
        high = len(xs) - 1 - low
        box = (xs[low] - GCELL_UM, ys[low] - GCELL_UM, xs[high] + 2 * GCELL_UM, ys[high] + 2 * GCELL_UM)
        regions.insert(len(regions) - 1, (f"revision B's cells, central 80%, {busiest}", box))
        print(f"revision B's cells in {busiest}: {len(xs)}, box {', '.join(f'{v:.2f}' for v in box)} um")
    maps = {name: {layer: read_map(folder, layer) for layer in LAYERS}
            for name, folder in (("stored_r7", stored_r7), ("stored_b", stored_b),
                                 ("fresh_r7", fresh_r7), ("fresh_b", fresh_b))}
    tables = {name: stats(m, regions) for name, m in maps.items()}
    with open(wires_r7) as handle:
        wr7 = json.load(handle)
    with open(wires_b) as handle:
        wb = json.load(handle)

    out = [f".. Generated by doc/gen/channel_summary.py from {header}; do not edit by hand.", ""]
    columns = ["Region", "gcells"] + [("all layers" if l == "All" else l) for l in LAYERS] + ["full (all)"]
    widths = [22, 8] + [9] * len(LAYERS) + [8]

    rows = []
    for name, _ in regions:
        row = tables["stored_r7"][name]
        rows.append([name, row["gcells"]] + [f"{row[l]:.1f}" for l in LAYERS] + [row["full"]])
    list_table(out, f"Run {RUN}: global-route usage per layer, mean of the map's gcells (%), from the global route that 6_3_final.odb holds",
               columns, rows, widths)

    rows = []
    for name, _ in regions:
        a = tables["fresh_r7"][name]
        b = tables["fresh_b"][name]
        rows.append([name, a["gcells"]] + [f"{a[l]:.1f} / {b[l]:.1f}" for l in LAYERS] + [f"{a['full']} / {b['full']}"])
    list_table(out, f"A new global route of each final placement: run {RUN} / revision B (%)", columns, rows, widths)

    changed = {}
    for pair in (("stored_r7", "stored_b"), ("fresh_r7", "fresh_b")):
        a, b = maps[pair[0]]["All"], maps[pair[1]]["All"]
        moved = [b[k] - a[k] for k in a if abs(b[k] - a[k]) > CHANGED_PCT]
        changed[pair[1]] = (len(moved), len(a), max(moved, default=0.0), min(moved, default=0.0))
    rows = []
    for label, key in (("held in the database", "stored_b"), ("new global route", "fresh_b")):
        count, total, up, down = changed[key]
        base = "stored_r7" if key == "stored_b" else "fresh_r7"
        rows.append([label, f"{count:,} of {total:,}", f"{up:+.1f}", f"{down:+.1f}"] +
                    [f"{tables[key]['whole die'][l] - tables[base]['whole die'][l]:+.2f}" for l in LAYERS])
    list_table(out, f"Revision B against run {RUN}, all layers per gcell and whole-die means per layer (points)",
               ["Map", "gcells changed", "largest rise", "largest fall"] + [("all layers" if l == "All" else l) for l in LAYERS],
               rows, [16, 14, 8, 8] + [8] * len(LAYERS))

    wire_layers = ["M2", "M3", "M4", "M5", "M6"]
    rows = []
    region_names = [k for k in wr7["regions"]]
    prefixes = ["pin channel", "pin edge", "over macro"]
    order = sorted(region_names, key=lambda n: ([n.startswith(p) for p in prefixes].index(True), n))
    for name in order:
        a = wr7["regions"][name]["occupancy_pct"]
        b = wb["regions"][name]["occupancy_pct"]
        rows.append([name, f"{wr7['regions'][name]['nets']} / {wb['regions'][name]['nets']}"] +
                    [f"{a[l]:.1f} / {b[l]:.1f}" for l in wire_layers])
    list_table(out, f"Detailed route: nets with wire in the region and track occupancy per layer (%), run {RUN} / revision B",
               ["Region", "nets"] + wire_layers, rows, [16, 12] + [10] * len(wire_layers))

    kinds = ["macro", "lane", "lane+bond", "bond", "clock", "other"]
    rows = []
    for name in order:
        if not name.startswith(("pin channel", "pin edge")):
            continue
        a = wr7["regions"][name]["wire_by_kind_um"]
        b = wb["regions"][name]["wire_by_kind_um"]
        rows.append([name] + [f"{a.get(k, 0.0):,.0f} / {b.get(k, 0.0):,.0f}" for k in kinds])
    list_table(out, f"Detailed route: wire in the channels by kind of net (um), run {RUN} / revision B",
               ["Region"] + kinds, rows, [14] + [12] * len(kinds))

    eco = wb.get("eco")
    if eco:
        lines = [f"Revision B adds {eco['cells']} cells (fillers and taps left out), placed from "
                 f"x {eco['bbox_um'][0]:.1f} to {eco['bbox_um'][2]:.1f} um and y {eco['bbox_um'][1]:.1f} to "
                 f"{eco['bbox_um'][3]:.1f} um (their lower-left corners), {eco['nets_on_them']} nets on them."]
        for name, boxes in regions:
            if name.startswith("pin channel") or name == "revision B region":
                count = sum(1 for x, y in eco["places_um"] if inside((x, y, x, y), boxes))
                lines.append(f"{name}: {count} of them.")
        out.append(" ".join(lines))
        out.append("")
    totals = " ".join(f"{l} {wr7['die_wire_um'][l]:,.0f} / {wb['die_wire_um'][l]:,.0f} um;" for l in wire_layers)
    out.append(f"Detailed-route wire over the whole die, run {RUN} / revision B: {totals}")
    out.append("")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"CHANNEL SUMMARY PASS: {len(regions)} regions -> {out_path}")


if __name__ == "__main__":
    main()
