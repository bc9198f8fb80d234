# ============================================================================
# unit_cells.py
# Cells and area per unit from the synthesis statistics
# ============================================================================

import re
import sys

SKIP = ("sg13g2_buf_", "sg13g2_IOPad", "RM_IHPSG13_")


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                break
            modules[name] = {"cells": 0, "area": 0.0, "flops": 0}
            continue
        row = re.match(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)$", line)
        if name and row and row.group(3).startswith("sg13g2_"):
            count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
            if cell.startswith(SKIP):
                continue
            modules[name]["cells"] += count
            modules[name]["area"] += area
            if cell.startswith("sg13g2_df"):
                modules[name]["flops"] += count
    return modules


def unit_of(module):
    kind, _, path = module.partition("$")
    return kind if path else "pads and top"


def main():
    modules = read_modules(sys.argv[1])
    units = {}
    for module, figures in modules.items():
        unit = unit_of(module)
        entry = units.setdefault(unit, {"copies": 0, "cells": 0, "area": 0.0, "flops": 0})
        entry["copies"] += 1
        for key in ("cells", "area", "flops"):
            entry[key] += figures[key]
    rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
    total = {key: sum(entry[key] for _, entry in rows) for key in ("cells", "area", "flops")}
    print("=================  ======  =======  =======  ==========")
    print("Unit               Copies  Cells    Flops    Area (um2)")
    print("=================  ======  =======  =======  ==========")
    for unit, entry in rows:
        if entry["cells"] == 0:
            continue
        name = unit
        print(f"{name:<17}  {entry['copies']:>6}  {entry['cells']:>7}  {entry['flops']:>7}  {entry['area']:>10.0f}")
    print(f"{'total':<17}  {'':>6}  {total['cells']:>7}  {total['flops']:>7}  {total['area']:>10.0f}")
    print("=================  ======  =======  =======  ==========")


if __name__ == "__main__":
    main()
