#!/usr/bin/env python3
# ============================================================================
# antenna_long_wire.py
# Test GDS with one gate on a long Metal2 wire and no diode
# ============================================================================
"""Usage: $PYTHON_EXE tests/cases/antenna_long_wire.py OUT.gds LENGTH_UM

One sg13g2_inv_1, read at run time from the kit's cell GDS, has its input A
joined by a Via1 to a 0.6 um wide Metal2 wire LENGTH_UM long. The input's
gate area is 0.2418 um2 (the cell's LEF), so 200 um of wire gives a Metal2
ratio near 500, over the limit of 200, and 20 um one near 50, under it.
"""

import os
import sys

import klayout.db as db

out, length = sys.argv[1], float(sys.argv[2])
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                     "sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"no sg13g2_inv_1 in {cells}")
top = layout.create_cell("ldg_case")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
# Via1 inside pin A's Metal1 (0.31 1.52 0.625 1.85 in the cell's LEF)
top.shapes(via1).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
top.shapes(metal2).insert(db.DBox(0.165, 1.53, 0.765, 1.53 + length))
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
