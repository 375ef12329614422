#!/usr/bin/env python3
"""Deliberate bad input for checks/outline.py: the GDS of tests/cases/outline_over.def, a 10.8 x 16.2 um block whose
M2 rail on the south edge is centred on it and so reaches 9 nm beyond.

    python3 tests/cases/outline_over_gds.py TARGET.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("outline_over")
m2 = layout.layer(20, 0)
m9 = layout.layer(90, 0)
top.shapes(m2).insert(db.DBox(0, -0.009, 10.8, 0.009))
top.shapes(m2).insert(db.DBox(0, 0.531, 10.8, 0.549))
top.shapes(m9).insert(db.DBox(1.3, 0, 2.9, 16.2))
layout.write(sys.argv[1])
print("wrote %s: M2 rail 9 nm beyond the south edge" % sys.argv[1])
