import argparse
import collections
import sys
import time

import klayout.db as db

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
GRID_UM = 0.005
BLOCK_MARGIN_UM = 1.0
CELL_MARGIN_UM = 1.0

# Tile limits: smallest width, largest width, space between tiles.
# AFil.b is 0.42 um in the SG13G2 Layout Rules (section 5.6) and in the filler rules of the kit's maximal DRC
# deck. The rule values file of the DRC decks still gives 1.0 um, and none of the kit's decks reads that value.
ACTIV_TILE = (1.0, 5.0, 0.42)  # AFil.a1, AFil.a, AFil.b
GATPOLY_TILE = (0.7, 5.0, 0.8)  # GFil.b, GFil.a, GFil.c

# Keep-outs: layer, datatype and the space a tile keeps from it. A keep-out is also never filled inside, which
# covers the enclosure forms of AFil.d, AFil.i and AFil.j and the nofill layers.
ACTIV_KEEPOUTS = [
    ((1, 0), 0.42),  # AFil.c1 Activ
    ((1, 20), 0.42),  # Activ:mask, counted as Activ
    ((1, 22), 0.42),  # AFil.b filler already there
    ((1, 23), 0.0),  # Activ:nofill
    ((5, 0), 1.1),  # AFil.c GatPoly
    ((5, 22), 1.1),  # GatPoly:filler, kept as far as GatPoly
    ((6, 0), 1.1),  # AFil.c Cont
    ((31, 0), 1.0),  # AFil.d NWell
    ((32, 0), 1.0),  # AFil.d nBuLay
    ((26, 0), 1.0),  # AFil.e TRANS
    ((46, 21), 1.5),  # AFil.i PWell:block
    ((27, 0), 0.0),  # IND
]
GATPOLY_KEEPOUTS = [
    ((1, 0), 1.1),  # GFil.d Activ
    ((1, 20), 1.1),
    ((1, 22), 1.1),  # Activ:filler, so that GatPoly:filler never crosses it
    ((5, 0), 1.1),  # GFil.d GatPoly
    ((5, 22), 0.8),  # GFil.c filler already there
    ((5, 23), 0.0),  # GatPoly:nofill
    ((6, 0), 1.1),  # GFil.d Cont
    ((14, 0), 1.1),  # GFil.d pSD
    ((7, 21), 1.1),  # GFil.d nSD:block
    ((28, 0), 1.1),  # GFil.d SalBlock
    ((31, 0), 1.1),  # GFil.e NWell
    ((32, 0), 1.1),  # GFil.e nBuLay
    ((26, 0), 1.1),  # GFil.f TRANS
    ((27, 0), 0.0),  # IND
]

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", default="redwing_nufft")
arguments = parser.parse_args()
start = time.time()


def fail(reason):
    print(f"FILL FAIL feol: {reason}")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(arguments.input)
except RuntimeError as error:
    fail(f"cannot read {arguments.input}: {error}")
top = layout.cell(arguments.top)
if top is None:
    fail(f"no cell {arguments.top} in {arguments.input}")
if [cell.name for cell in layout.top_cells()] != [arguments.top]:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]}, expected {arguments.top} alone")


def dbu(microns):
    return int(round(microns / layout.dbu))


grid = dbu(GRID_UM)


def snap_up(value):
    return -(-value // grid) * grid


def snap_down(value):
    return value // grid * grid


# FREE AREA
# Every child instance is a cell, vias included: the fill stays out of each outline by the cell margin, and out
# of the block's edge by the block margin, so that the chip's own shapes beside the block stay legal.
outline = top.bbox()
cells = db.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
cells.merge()
free = db.Region(outline).sized(-dbu(BLOCK_MARGIN_UM)) - cells.sized(dbu(CELL_MARGIN_UM))
print(f"FILL outline {outline.width() * layout.dbu:.3f} x {outline.height() * layout.dbu:.3f} um,"
      f" {top.child_instances()} instances, free {free.area() * layout.dbu ** 2:.1f} um2")


def keepout(specification, region_of_interest):
    blocked = db.Region()
    for (layer, datatype), space in specification:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, region_of_interest, True))
        blocked += shapes.sized(dbu(space)) if space > 0 else shapes
    return blocked.merged()


# TILING
# The area a tile may cover is cut into rectangles (vertical cuts suit the narrow bands at the block's edges),
# and each rectangle gets an array of equal tiles that spans it. A side shared with another rectangle is pulled
# in by half a space, so tiles of neighbouring rectangles keep the space too.
def spread(low, high, smallest, largest, space):
    low = snap_up(low)
    high = snap_down(high)
    length = high - low
    if length < smallest:
        return []
    count = -(-(length + space) // (largest + space))
    size = snap_down((length - (count - 1) * space) // count)
    slack = length - count * size - (count - 1) * space
    spans = []
    for index in range(count):
        offset = snap_down(slack * index // (count - 1)) if count > 1 else 0
        spans.append((low + index * (size + space) + offset, low + index * (size + space) + offset + size))
    return spans


def overlaps(spans, low, high):
    return any(start <= high and low <= end for start, end in spans)


def tile(area, limits):
    smallest, largest, space = (dbu(value) for value in limits)
    half = snap_up(-(-space // 2))
    opened = area.sized(-(smallest // 2)).sized(smallest // 2) & area
    rectangles = []
    for polygon in opened.each():
        for part in polygon.decompose_convex(db.Polygon.PO_vertical):
            if not part.is_box():
                fail(f"decomposition left a non-rectangle {part}")
            rectangles.append(part.bbox())
    lefts = collections.defaultdict(list)
    rights = collections.defaultdict(list)
    bottoms = collections.defaultdict(list)
    tops = collections.defaultdict(list)
    for box in rectangles:
        lefts[box.left].append((box.bottom, box.top))
        rights[box.right].append((box.bottom, box.top))
        bottoms[box.bottom].append((box.left, box.right))
        tops[box.top].append((box.left, box.right))
    tiles = db.Region()
    for box in rectangles:
        left = box.left + (half if overlaps(rights[box.left], box.bottom, box.top) else 0)
        right = box.right - (half if overlaps(lefts[box.right], box.bottom, box.top) else 0)
        bottom = box.bottom + (half if overlaps(tops[box.bottom], box.left, box.right) else 0)
        upper = box.top - (half if overlaps(bottoms[box.top], box.left, box.right) else 0)
        for x0, x1 in spread(left, right, smallest, largest, space):
            for y0, y1 in spread(bottom, upper, smallest, largest, space):
                tiles.insert(db.Box(x0, y0, x1, y1))

    # Rectangles that meet only across a narrow gap of the keep-out can still bring two tiles too close, and
    # then both tiles are dropped.
    close = tiles.space_check(space, False, db.Metrics.Euclidian).polygons(1)
    touching = db.Region([polygon.sized(1) for polygon in tiles.each()]).merged(False, 2)
    tiles = tiles.not_interacting(close + touching)
    return tiles, len(rectangles)


def verify(tiles, area, limits, name):
    smallest, largest, space = (dbu(value) for value in limits)
    if not (tiles - area).is_empty():
        fail(f"{name} tiles leave their area")
    if tiles.merged().count() != tiles.count():
        fail(f"{name} tiles touch")
    for polygon in tiles.each():
        box = polygon.bbox()
        sides = (box.width(), box.height())
        if not polygon.is_box() or min(sides) < smallest or max(sides) > largest:
            fail(f"{name} tile {polygon} is not a rectangle of {limits[0]} to {limits[1]} um")
        if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            fail(f"{name} tile {box} is off the {GRID_UM} um grid")
    if not tiles.space_check(space, False, db.Metrics.Euclidian).is_empty():
        fail(f"{name} tiles closer than {limits[2]} um")


# ACTIV FILL
near = free.sized(dbu(2.0))  # beyond the largest keep-out space
activ_area = free - keepout(ACTIV_KEEPOUTS, near)
activ_tiles, activ_rectangles = tile(activ_area, ACTIV_TILE)
verify(activ_tiles, activ_area, ACTIV_TILE, "Activ")

# GATPOLY FILL
# GatPoly:filler keeps the GFil.d space from every Activ, the new tiles included, so it only goes where Activ
# fill could not.
gatpoly_area = free - keepout(GATPOLY_KEEPOUTS, near) - activ_tiles.sized(dbu(1.1))
gatpoly_tiles, gatpoly_rectangles = tile(gatpoly_area, GATPOLY_TILE)
verify(gatpoly_tiles, gatpoly_area, GATPOLY_TILE, "GatPoly")

# OUTPUT
top.shapes(layout.layer(*ACTIV_FILLER)).insert(activ_tiles)
top.shapes(layout.layer(*GATPOLY_FILLER)).insert(gatpoly_tiles)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.output, options)

block = outline.area()
for name, tiles, area, rectangles in [("Activ", activ_tiles, activ_area, activ_rectangles),
                                      ("GatPoly", gatpoly_tiles, gatpoly_area, gatpoly_rectangles)]:
    print(f"FILL {name} {tiles.count()} tiles in {rectangles} rectangles, {tiles.area() * layout.dbu ** 2:.1f} um2"
          f" of {area.area() * layout.dbu ** 2:.1f} um2 fillable, {100.0 * tiles.area() / block:.3f} % of the block")
print(f"FILL wrote {arguments.output} in {time.time() - start:.0f} s")
