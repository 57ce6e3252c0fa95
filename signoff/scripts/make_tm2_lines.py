import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_lines")
top_metal2 = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(top_metal2).insert(db.DBox(x, y, x + width, y + length))


# Pairs that keep TM2.bR: wide lines 6 um apart, narrow lines 3 um apart, wide lines 3 um apart over 40 um
line(0, 0, 10, 100)
line(16, 0, 10, 100)
line(100, 0, 3, 100)
line(106, 0, 3, 100)
line(200, 0, 10, 40)
line(213, 0, 10, 40)

# Wide lines 3 um apart over 100 um, which break it
if "--with-violation" in sys.argv[2:]:
    line(300, 0, 10, 100)
    line(313, 0, 10, 100)

layout.write(sys.argv[1])
