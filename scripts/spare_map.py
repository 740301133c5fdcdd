"""Cluster map of the spare cells of one level, as a PNG.

    /opt/eda/bin/python3 scripts/spare_map.py MAP.txt OUT.png

MAP.txt is the geometry that scripts/spare_cells.tcl writes when SPARE_MAP names it: the die and
core, the macros or partitions, each cluster's box and kind, the ECO region or the top's west region
and keep-outs, in um. Clusters are drawn as markers larger than their 3 x 0.5 um, flop clusters
red and combinational ones blue; at the partition a circle of the reach limit (15 um) is drawn
around each cluster, so that an uncovered spot shows as white.
"""

import math
import sys

import klayout.db as db
import klayout.lay as lay

map_file, out_file = sys.argv[1:3]

rows = [line.split() for line in open(map_file) if line.strip()]
level = next(r[1] for r in rows if r[0] == "level")
reach = float(next(r[1] for r in rows if r[0] == "reach"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
layers = {}
styles = {
    # name: (layer, fill colour, frame colour, dither pattern: 0 solid, 1 hollow)
    "die": (1, 0xFFFFFF, 0x000000, 1),
    "core": (2, 0xFFFFFF, 0x808080, 1),
    "block": (3, 0xD9D9D9, 0x404040, 0),
    "reach": (4, 0xC8E6C8, 0xA0C8A0, 0),
    "region": (5, 0xFFE9A8, 0xC09000, 0),
    "keepout": (6, 0xF2C4C4, 0xC06060, 0),
    "flop": (7, 0xD00000, 0x800000, 0),
    "logic": (8, 0x0050D0, 0x002080, 0),
}
for name, (number, *_rest) in styles.items():
    layers[name] = layout.layer(number, 0, name)


def box(values):
    x0, y0, x1, y1 = (float(v) for v in values)
    return db.DBox(x0, y0, x1, y1)


die = None
for row in rows:
    kind = row[0]
    if kind == "die":
        die = box(row[1:5])
        top.shapes(layers["die"]).insert(die)
    elif kind == "core":
        top.shapes(layers["core"]).insert(box(row[1:5]))
    elif kind == "block":
        top.shapes(layers["block"]).insert(box(row[2:6]))
    elif kind == "region":
        top.shapes(layers["region"]).insert(box(row[2:6]))
    elif kind == "keepout":
        top.shapes(layers["keepout"]).insert(box(row[2:6]))

# markers: 2% of the die's height on each side of a cluster's centre
marker = 0.02 * die.height()
for row in rows:
    if row[0] != "cluster":
        continue
    cluster = box(row[3:7])
    centre = cluster.center()
    if level == "chan":
        points = [db.DPoint(centre.x + reach * math.cos(2 * math.pi * k / 72),
                            centre.y + reach * math.sin(2 * math.pi * k / 72)) for k in range(72)]
        top.shapes(layers["reach"]).insert(db.DPolygon(points))
    top.shapes(layers[row[2]]).insert(db.DBox(centre.x - marker, centre.y - marker / 2,
                                              centre.x + marker, centre.y + marker / 2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name in ["reach", "region", "keepout", "block", "core", "die", "logic", "flop"]:
    number, fill, frame, dither = styles[name]
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.03))
width = 1600 if level == "chan" else 6000
height = int(width * die.height() / die.width() * 1.06 / 1.02)
view.save_image(out_file, width, height)
print(f"SPARE MAP {out_file}: {sum(1 for r in rows if r[0] == 'cluster')} clusters, {width} x {height} pixels")
