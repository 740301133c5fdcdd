"""One cell of a GDS: its own shapes per layer and datatype, its instances, and the own shapes of
every cell below it.

The top's GDS takes the partition's GDS in place of its abstract (flow/d2d_top/top.mk, final.gds
and final_b.gds), so the partition cell in the top's GDS holds the routing and the instances of the
partition's own GDS; handoff/handoff.py compares the two.

usage: gds_cell.py GDS CELL
prints one line of JSON: {"cell", "top_cells", "own": {"L/D": shapes}, "instances", "below": {cell: shapes}}
"""
import json
import sys

import klayout.db as kdb


def own_layers(layout, cell):
    """{"layer/datatype": shapes} of the cell itself, without its instances."""
    layers = {}
    for li in layout.layer_indexes():
        n = cell.shapes(li).size()
        if n:
            info = layout.get_info(li)
            key = f"{info.layer}/{info.datatype}"
            layers[key] = layers.get(key, 0) + n
    return dict(sorted(layers.items()))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, name = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(path)
    found = {"cell": name, "top_cells": sorted(c.name for c in layout.top_cells())}
    cell = layout.cell(name)
    if cell is None:
        found.update(own=None, instances=0, below={})
    else:
        below = {}
        for index in cell.called_cells():
            child = layout.cell(index)
            below[child.name] = sum(own_layers(layout, child).values())
        found.update(own=own_layers(layout, cell), instances=cell.child_instances(),
                     below=dict(sorted(below.items())))
    print(json.dumps(found))


if __name__ == "__main__":
    main()
