#!/usr/bin/env python3
import sys

import klayout.db as db

source, copy = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# one 1 um square on Activ in the middle of the die
middle = top.bbox().center()
half = round(0.5 / layout.dbu)
top.shapes(layout.layer(1, 0)).insert(db.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half))
layout.write(copy)
print(f"{copy}: Activ 1/0 square at {middle.x * layout.dbu:.3f} {middle.y * layout.dbu:.3f} um in {top.name}")
