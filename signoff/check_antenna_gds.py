#!/usr/bin/env python3
# ============================================================================
# check_antenna_gds.py
# Antenna ratios of a GDS with the metal and gates inside hardened blocks
# ============================================================================
"""Usage: $PYTHON_EXE signoff/check_antenna_gds.py GDS TOPCELL WORKDIR [THREADS]

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
marks a whole net as protected when a diode joins it on any layer, so a net
whose diode is joined only by a higher metal passes. This check runs a copy
of that deck, written into WORKDIR at run time, in which a diode counts only
from the layer that joins it: a layer's metal or via area adds to the ratio
unless a diode is joined by that layer and those below it, and every net is
held to the ratio without a diode (Ant.b, Ant.d). The GDS is read whole, so
the memories' and pads' own metal and gates count.

Prints PASS when the report holds no marker, and FAIL with the count of
markers per rule and the place of the first ones otherwise. A deck whose text
no longer matches the edits, a missing tool or report, or a crash is a FAIL.
"""

import os
import re
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL  antenna (GDS, strict): {message}")
    sys.exit(1)


def strict_deck(deck_dir, out_path):
    source = os.path.join(deck_dir, "antenna.drc")
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot run: {error}")
    # Each edit must match the kit's text exactly once.
    edits = [
        # every net is judged as one without a diode
        ("area(d) > 0.16 ? 1 : 0", "0"),
        # each layer's ratio gets the diode's area joined at that layer
        ("{ var =>", '{ "d" => diode, var =>'),
        # and counts nothing where a diode is joined
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            fail(f"cannot run: the kit's antenna deck holds '{old}' {count} times, not once")
        text = text.replace(old, new)
    # rule tables are read beside the kit's deck
    text, count = re.subn(r"(?m)^ *script_dir = .*$", lambda _m: f"  script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"cannot run: the kit's antenna deck sets script_dir {count} times, not once")
    with open(out_path, "w") as handle:
        handle.write(text)


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    gds, top, work = sys.argv[1:4]
    threads = sys.argv[4] if len(sys.argv) == 5 else "8"
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("cannot run: PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    if not os.path.isfile(gds):
        fail(f"cannot run: no GDS {gds}")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    strict_deck(deck_dir, deck)
    if os.path.exists(report):
        os.remove(report)
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(
            ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
             "-rd", f"report={report}", "-rd", f"threads={threads}"],
            stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - started) / 60
    if result.returncode != 0:
        fail(f"cannot run: klayout exited with {result.returncode} after {minutes:.1f} min (see {log})")
    if not os.path.isfile(report):
        fail(f"cannot run: klayout wrote no report {report}")

    import klayout.db  # noqa: F401  (binds the shape types that rdb returns)
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(report)
    except Exception as error:  # a report that does not read is no pass
        fail(f"cannot run: report {report} does not read ({error})")
    names = {}
    for category in database.each_category():
        names[category.rdb_id()] = category.name()
    if not any(name.startswith("Ant.b_") for name in names.values()):
        fail(f"cannot run: report {report} has no Ant.b rule, so the deck did not run its metal rules")
    counts = {}
    gates = {}
    for item in database.each_item():
        name = names.get(item.category_id(), "?")
        counts[name] = counts.get(name, 0) + 1
        box = None
        ratio = None
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_box():
                shape = value.box()
            else:
                # the deck's per-layer and cumulative ratios: the marker's
                # ratio is the largest of them
                try:
                    number = float(value.to_s().split(":")[-1])
                except ValueError:
                    fail(f"cannot run: marker value '{value.to_s()}' in {report} is not a number")
                ratio = number if ratio is None else max(ratio, number)
                continue
            box = shape if box is None else box + shape
        if box is None or ratio is None:
            fail(f"cannot run: a {name} marker in {report} has no shape or no ratio")
        key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, name)
    total = sum(counts.values())
    if total == 0:
        print(f"PASS  antenna (GDS, strict): no marker in {len(names)} rules, "
              f"{os.path.basename(gds)}, {minutes:.1f} min")
        return
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    worst = sorted(gates.items(), key=lambda entry: -entry[1][0])
    over_220 = sum(1 for _key, (ratio, _name) in worst if ratio > 220)
    print(f"FAIL  antenna (GDS, strict): {len(gates)} gate shapes at or over their rule's ratio, "
          f"worst {worst[0][1][0]:.1f} ({worst[0][1][1]}), {over_220} over 220; "
          f"{total} markers ({summary}), {minutes:.1f} min")
    for (left, bottom, right, top_), (ratio, name) in worst[:20]:
        print(f"  {ratio:8.1f}  {name:18s} gate ({left:.2f} {bottom:.2f}) to ({right:.2f} {top_:.2f}) um")
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is no pass
        fail(f"cannot run: {type(error).__name__}: {error}")
