#!/usr/bin/env python3
# ============================================================================
# views_compare.py
# View slacks against the sign-off run's reports
# ============================================================================
"""Usage: views_compare.py READBACK.txt SIGNOFF_TIMING_DIR TOLERANCE_NS

READBACK.txt holds the lines of flow/views_sta.tcl. The worst setup and hold
slack of each mode and corner are the least slacks in the run's setup.rpt and
hold.rpt, which list the worst paths of every path group.
"""

import os
import re
import sys

LINE = re.compile(r"^PASS  views: (\w+) (\w+) setup (\S+) hold (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")


class CannotRun(Exception):
    pass


def worst(path):
    try:
        with open(path) as stream:
            slacks = [float(match.group(1)) for match in map(SLACK.match, stream) if match]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not slacks:
        raise CannotRun(f"{path} gives no slack")
    return min(slacks)


def main():
    if len(sys.argv) != 4:
        print("FAIL  views compare: usage: views_compare.py READBACK.txt SIGNOFF_TIMING_DIR TOLERANCE_NS")
        return 1
    readback, timing, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    rows = []
    try:
        try:
            lines = open(readback).read().splitlines()
        except OSError as error:
            raise CannotRun(f"cannot read {readback}: {error}")
        views = {}
        for line in lines:
            match = LINE.match(line)
            if not match:
                raise CannotRun(f"unparsed line in {readback}: {line}")
            views[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
        if not os.path.isdir(timing):
            raise CannotRun(f"{timing} does not exist")
        runs = {}
        for mode in sorted(os.listdir(timing)):
            for folder in sorted(os.listdir(os.path.join(timing, mode))):
                runs[(mode, folder.split("_")[0])] = os.path.join(timing, mode, folder)
        if set(views) != set(runs):
            raise CannotRun(f"the views give {sorted(views)}, the run {sorted(runs)}")
        for key in sorted(runs):
            setup = worst(os.path.join(runs[key], "setup.rpt"))
            hold = worst(os.path.join(runs[key], "hold.rpt"))
            rows.append((*key, setup, views[key][0], hold, views[key][1]))
    except (CannotRun, ValueError) as error:
        print(f"FAIL  views compare: cannot run: {error}")
        return 1

    print(f"      {'mode':8} {'corner':6} {'setup run':>10} {'views':>9} {'hold run':>9} {'views':>9}")
    largest = 0.0
    for mode, corner, setup, setup_view, hold, hold_view in rows:
        print(f"      {mode:8} {corner:6} {setup:10.4f} {setup_view:9.4f} {hold:9.4f} {hold_view:9.4f}")
        largest = max(largest, abs(setup - setup_view), abs(hold - hold_view))
    summary = (f"{len(rows)} modes and corners, largest difference {1000 * largest:.1f} ps "
               f"(tolerance {1000 * tolerance:.1f} ps)")
    if largest > tolerance:
        print(f"FAIL  views compare: {summary}")
        return 1
    print(f"PASS  views compare: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
