#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py
# TopMetal2 spacing of wide lines on the final GDS
# ============================================================================
"""Usage: $PYTHON_EXE check_tm2_spacing.py 6_final.gds [--lyp sg13g2.lyp]

Wide lines are the parts of TopMetal2, inductors aside, that are wider than
5 um. Each must keep 5 um from any TopMetal2 where the two run side by side
for more than 50 um.
"""

import argparse
import os
import re
import sys

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL  TopMetal2 spacing: {message}")
    return 1


def layer_source(lyp, name):
    """The layer/datatype of a named layer in the kit's layer properties."""
    text = open(lyp).read()
    found = re.search(r"<name>" + re.escape(name) + r"</name>\s*<source>(\d+)/(\d+)", text)
    if not found:
        raise ValueError(f"{name} is not in {lyp}")
    return int(found.group(1)), int(found.group(2))


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines")
    parser.add_argument("gds")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--markers", help="write the violations as a KLayout report database")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        return fail("the klayout module is missing (run with $PYTHON_EXE)")
    for path in (args.gds, args.lyp):
        if not os.path.exists(path):
            return fail(f"cannot read {path}")
    try:
        metal = layer_source(args.lyp, "TopMetal2.drawing")
        inductor = layer_source(args.lyp, "IND.drawing")
    except ValueError as error:
        return fail(str(error))

    # ========================================================================
    # Layout
    # ========================================================================
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        return fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    def region(source):
        index = layout.find_layer(*source)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    topmetal2 = region(metal)
    topmetal2.merge()
    if topmetal2.is_empty():
        return fail(f"{args.gds} has no TopMetal2 ({metal[0]}/{metal[1]})")

    # ========================================================================
    # Wide lines and their neighbours
    # ========================================================================
    half = int(round(WIDE_UM / 2 / dbu))
    wide = (topmetal2 - region(inductor)).sized(-half).sized(half)
    # A wide line is also part of TopMetal2 and would shield its own edges, so
    # shielding is off and each place is counted once.
    run = int(round(RUN_UM / dbu)) + 1
    pairs = topmetal2.separation_check(wide, int(round(SPACE_UM / dbu)), False,
                                       db.Region.Euclidian, None, run, None, False)
    places = sorted({(box.left, box.bottom, box.right, box.top) for box in (pair.bbox() for pair in pairs.each())})
    count = len(places)
    print(f"      {top.name}: {topmetal2.count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"{count} places closer than {SPACE_UM:g} um over more than {RUN_UM:g} um")
    for left, bottom, right, top_edge in places[:10]:
        print(f"      ({left * dbu:.2f}, {bottom * dbu:.2f}) to ({right * dbu:.2f}, {top_edge * dbu:.2f})")
    if args.markers and count:
        report = db.ReportDatabase("TM2.bR")
        category = report.create_category("TM2.bR")
        report.create_items(report.create_cell(top.name).rdb_id(), category.rdb_id(),
                            db.CplxTrans(dbu), pairs)
        report.save(args.markers)

    summary = f"{count} places where a wide line runs closer than {SPACE_UM:g} um for more than {RUN_UM:g} um"
    if count:
        return fail(summary)
    print(f"PASS  TopMetal2 spacing: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
