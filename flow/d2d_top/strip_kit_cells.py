# A partition's GDS for the top's merge, with the kit's cells left empty: the top's merge reads the
# kit's GDS too, and KLayout adds the shapes of a cell read twice to the one cell, so every LVT cell
# inside the partitions had each shape twice in run T8's final.gds. Cells that the kit's GDS does
# not hold (the SLVT cells, the partition's own) keep their shapes.
# klayout -zz -r flow/d2d_top/strip_kit_cells.py -rd in_gds=... -rd kit_gds=... -rd out_gds=...
import sys

import pya

kit = pya.Layout()
kit.read(kit_gds)  # noqa: F821 - set by klayout -rd
kit_names = {cell.name for cell in kit.each_cell()}

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821
cleared = 0
for cell in layout.each_cell():
    if cell.name in kit_names:
        cell.clear_shapes()
        cleared += 1
if cleared == 0:
    print(f"strip_kit_cells: {in_gds} holds none of the kit's cells")  # noqa: F821
    sys.exit(1)
layout.write(out_gds)  # noqa: F821
print(f"strip_kit_cells: {cleared} kit cells left empty in {out_gds}")  # noqa: F821
