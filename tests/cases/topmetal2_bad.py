#!/usr/bin/env python3
"""Layout with a TopMetal2 strap."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("itt")

# Draw one strap on TopMetal1 and one on TopMetal2
top.shapes(layout.layer(126, 0)).insert(db.DBox(0, 0, 10, 200))
top.shapes(layout.layer(134, 0)).insert(db.DBox(20, 0, 30, 200))
layout.write(sys.argv[1])
print(f"Wrote {sys.argv[1]}")
