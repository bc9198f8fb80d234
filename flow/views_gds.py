#!/usr/bin/env python3
# ============================================================================
# views_gds.py
# Chip GDS read back in KLayout
# ============================================================================
"""Usage: views_gds.py GDS WIDTH HEIGHT (die in um)"""

import sys

import klayout.db as db

TOP = "ldg_chip"


def fail(message):
    print(f"FAIL  views: GDS: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: views_gds.py GDS WIDTH HEIGHT")
    path = sys.argv[1]
    try:
        width, height = float(sys.argv[2]), float(sys.argv[3])
    except ValueError:
        fail(f"die size '{sys.argv[2]} {sys.argv[3]}' is not a number")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"top cells {tops}, expected {TOP}")
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"database unit {layout.dbu} um, expected 0.001")
    top = layout.cell(TOP)
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or \
            abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
        fail(f"extent {box}, die (0,0;{width:g},{height:g})")

    # A cell placed in the chip with no shape means a library GDS was not merged.
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        fail(f"{len(empty)} placed cells have no shapes, first {empty[0]}")

    layers = sum(1 for _ in layout.layer_indexes())
    print(f"PASS  views: GDS {TOP} {width:g} x {height:g} um, {sum(placed.values())} placements "
          f"of {len(placed)} cells, {layers} layers")


if __name__ == "__main__":
    main()
