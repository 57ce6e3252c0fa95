import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(reason):
    print(f"CHECK FAIL tm2_spacing: {reason}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("give one GDS file")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the GDS has {len(tops)} top cells")
top = tops[0]
print(f"top cell {top.name}, database unit {layout.dbu} um")


def region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# LINES AND WIDE LINES
# As in the kit's deck for TM2.bR: inductors are left out, and the wide parts are what survives a
# shrink and regrow by half the width.
lines = region(TOP_METAL2).merged()
print(f"FIGURE tm2_polygons {lines.count()}")
half_width = round(WIDE_UM / 2 / layout.dbu)
wide = (lines - region(INDUCTOR)).sized(-half_width).sized(half_width)
print(f"FIGURE tm2_wide_polygons {wide.count()}")

# SIDE BY SIDE SPACING
# Shielding is off because the wide parts lie on top of their own lines, which would shield every edge.
# Each violation then shows as two edge pairs, one from each line.
run = round(RUN_UM / layout.dbu) + 1
violations = lines.separation_check(wide, round(SPACE_UM / layout.dbu), False, db.Region.Euclidian, None, run,
                                    None, False)
print(f"FIGURE tm2_spacing_edge_pairs {violations.count()}")
for pair in list(violations.each())[:20]:
    box = pair.bbox()
    print(f"  space {pair.distance() * layout.dbu:.3f} um at ({box.left * layout.dbu:.2f}, "
          f"{box.bottom * layout.dbu:.2f}) to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
if violations.count() > 0:
    fail(f"{violations.count()} edge pairs of TopMetal2 lines closer than {SPACE_UM} um beside a wide line")
print("CHECK PASS tm2_spacing")
