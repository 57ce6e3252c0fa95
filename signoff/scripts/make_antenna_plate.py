import os
import sys

import klayout.db as db

METAL1 = (8, 0)
TOP = "antenna_plate"

if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--clean"):
    print("usage: make_antenna_plate.py OUTPUT.gds [--clean]")
    sys.exit(2)
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    print("the kit's cell library has no sg13g2_inv_1")
    sys.exit(2)
top = layout.create_cell(TOP)
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
metal1 = layout.layer(*METAL1)
um = lambda value: round(value / layout.dbu)
# The plate gives a ratio of several thousand on Metal1, with no diffusion on the net. The stub runs left from the input pin (Metal1 0.31..0.625 x 1.52..1.85 in the cell's LEF), clear of the rails.
top.shapes(metal1).insert(db.Box(um(-1.0), um(1.52), um(0.625), um(1.85)))
if len(sys.argv) == 2:
    top.shapes(metal1).insert(db.Box(um(-40.0), um(-20.0), um(-1.0), um(20.0)))
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
print(f"wrote {sys.argv[1]}, top cell {TOP}")
