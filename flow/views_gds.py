import re
import sys

import klayout.db as db

TOP_METAL2 = 134
OUTLINE_SLACK_UM = 0.5


def fail(reason):
    print(f"READBACK FAIL gds: {reason}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("give the GDS and the abstract LEF")
gds, lef = sys.argv[1:]

# ABSTRACT
with open(lef) as stream:
    abstract = stream.read()
macro = re.search(r"^MACRO (\S+)", abstract, re.M).group(1)
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+)", abstract).groups())
pins = re.findall(r"^  PIN (\S+)", abstract, re.M)

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro:
    fail(f"top cells {[cell.name for cell in tops]}, the abstract names {macro}")
top = tops[0]
box = top.dbbox()
print(f"OUTLINE {top.name} from {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um,"
      f" abstract {width} by {height} um")
misses = 0
if box.left > 0 or box.bottom > 0 or box.right < width or box.top < height:
    print("MISS the layout is smaller than the abstract")
    misses += 1
if -box.left > OUTLINE_SLACK_UM or -box.bottom > OUTLINE_SLACK_UM or box.right - width > OUTLINE_SLACK_UM \
        or box.top - height > OUTLINE_SLACK_UM:
    print(f"MISS the layout reaches more than {OUTLINE_SLACK_UM} um past the abstract")
    misses += 1

# TOPMETAL2 AND PIN LABELS
# The chip owns TopMetal2, and every pin of the abstract must be labelled in the top cell.
labels = set()
chip_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOP_METAL2:
        chip_shapes += sum(1 for _ in top.begin_shapes_rec(index).each())
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
print(f"TOPMETAL2 {chip_shapes} shapes")
if chip_shapes:
    print("MISS the layout draws on TopMetal2")
    misses += 1
unlabelled = [pin for pin in pins if pin not in labels]
print(f"LABELS {len(pins) - len(unlabelled)} of {len(pins)} pins of the abstract are labelled")
if unlabelled:
    print(f"MISS pins without a label: {' '.join(unlabelled[:10])}")
    misses += 1
print(f"READBACK FAIL gds: {misses} misses" if misses else "READBACK PASS gds")
sys.exit(1 if misses else 0)
