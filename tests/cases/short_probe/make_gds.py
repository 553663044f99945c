"""Write the short probe's test layout: two nets whose Via1 cuts stand 0.22 um apart, the kit's least
Via1 space, as at the inputs B and C of an sg13g2_nor3_1 in run 31b."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("probe_top")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
text = layout.layer(8, 25)
um = 1000
for x, pin, name in ((1.94, 1.86, "B"), (2.35, 2.34, "C")):
    x = round(x * um)
    pin = round(pin * um)
    # Pin on Metal1, cut, and a Metal2 wire running north
    top.shapes(metal1).insert(db.Box(pin, 1430, pin + 280, 1765))
    top.shapes(via1).insert(db.Box(x, 1525, x + 190, 1715))
    top.shapes(metal2).insert(db.Box(x - 5, 1475, x + 195, 6000))
    # Equal pin names of different cells, which the probe must not join
    top.shapes(text).insert(db.Text("A", db.Trans(x + 95, 1600)))
layout.write(sys.argv[1])
