#!/usr/bin/env python3
# ============================================================================
# tm2_close_straps.py
# Test GDS with two wide TopMetal2 straps too close
# ============================================================================
"""Usage: $PYTHON_EXE tests/cases/tm2_close_straps.py OUT.gds

Two 10 um straps run 200 um side by side 4 um apart, which keeps the 2 um
minimum space but not the 5 um of wide lines. A third strap stands 6 um away
from the second and is legal.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ldg_chip")
topmetal2 = layout.layer(134, 0)
for left in (0.0, 14.0, 30.0):
    top.shapes(topmetal2).insert(db.DBox(left, 0.0, left + 10.0, 200.0))
layout.write(sys.argv[1])
