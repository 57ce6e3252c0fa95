import sys

import klayout.db as db

# The GDS merge puts the database's fill in a cell of its own. Sign-off's decks take extra shapes only in the
# design's top cell, so the fill cell is flattened into it.
source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
fill_cell = layout.cell(f"{top_name}_DEF_FILL")
if top is None or fill_cell is None:
    print(f"FILL FAIL cell: no {top_name} or {top_name}_DEF_FILL in {source}")
    sys.exit(1)
instances = [instance for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index()]
if len(instances) != 1:
    print(f"FILL FAIL cell: {len(instances)} instances of {fill_cell.name} in {top_name}")
    sys.exit(1)
shapes = sum(fill_cell.shapes(index).size() for index in layout.layer_indexes())
instances[0].flatten()
fill_cell.delete()
layout.write(target)
print(f"FILL cell {top_name}_DEF_FILL flattened into {top_name}, {shapes} shapes")
