#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py
# Idle standard-cell power against full load
# ============================================================================
"""Usage: check_idle_power.py IDLE.rpt WORKLOAD.rpt

Both reports come from signoff/idle_power.tcl (report_power on the routed
chip). Standard cells are the sequential, combinational and clock groups;
macros and pads are left out.
"""

import math
import sys

LIMIT = 0.15
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class CannotRun(Exception):
    pass


def cell_power(path):
    """Total power of the standard-cell groups in watts."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    groups = {}
    in_table = False
    for line in lines:
        if line.startswith("# parasitics"):
            print(f"      {path}: {line[2:]}")
        words = line.split()
        if words[:2] == ["Group", "Internal"]:
            in_table = True
            continue
        if not in_table or not words or words[0].startswith("-") or words[0] == "Power":
            continue
        if words[0] == "Total":
            break
        if len(words) < 5:
            raise CannotRun(f"unparsed line in {path}: {line}")
        try:
            values = [float(value) for value in words[1:5]]
        except ValueError:
            raise CannotRun(f"unparsed line in {path}: {line}")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            raise CannotRun(f"{path} gives {words[0]} a power of {words[4]}")
        groups[words[0]] = values[3]
    missing = [group for group in CELL_GROUPS if group not in groups]
    if missing:
        raise CannotRun(f"{path} has no power table with {', '.join(missing)}")
    return sum(groups[group] for group in CELL_GROUPS)


def main():
    if len(sys.argv) != 3:
        print("FAIL  idle power: usage: check_idle_power.py IDLE.rpt WORKLOAD.rpt")
        return 1
    try:
        idle = cell_power(sys.argv[1])
        full = cell_power(sys.argv[2])
        if full <= 0:
            raise CannotRun(f"{sys.argv[2]} gives the standard cells no power")
    except CannotRun as error:
        print(f"FAIL  idle power: cannot run: {error}")
        return 1

    share = idle / full
    summary = (f"standard cells {idle * 1e3:.3f} mW idle against {full * 1e3:.3f} mW at full load, "
               f"{100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        print(f"FAIL  idle power: {summary}")
        return 1
    print(f"PASS  idle power: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
