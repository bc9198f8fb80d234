#!/usr/bin/env python3
# ============================================================================
# report_em.py
# Supply electromigration report of a sign-off run
# ============================================================================
"""Usage: report_em.py --run NAME --commit SHA --ir build/signoff/ldg_chip/ir --odb 6_final.odb --out NAME.rst

The limits, supply shapes and segment matching are those of check_em.py,
which judges the same figures; this report splits them by net and layer.
"""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import check_em
from check_em import COLUMNS, LIMIT_SHARE, POWER_SCALE, VIA_REACH_UM, CannotRun, Index, cut_between
from report_rst import bullets, shown, table, title, write

# The kit's process specification (SG13G2 Process Specification, Rev. 1.2,
# section 2.15) gives the LEF's current densities for 11 years at 105 C. Its
# Metal1 limit for lines 0.16 to 0.36 um wide is 0.36 mA, not 1 mA/um.
SPEC_YEARS = 11.0
SPEC_CELSIUS = 105.0
SPEC_METAL1_NARROW = (0.16, 0.36, 0.36)
PART_YEARS = 15.0
PART_CELSIUS = 110.0
BOLTZMANN_EV = 8.617333e-5


# ============================================================================
# Segments by layer
# ============================================================================
def judge_layers(path, net, wires, pins, vias, order, kinds, limits):
    """Worst share of the DC limit on each layer: {layer: (share, density, where)}."""
    metal = defaultdict(list)
    for shapes in (wires, pins):
        for (owner, layer), boxes in shapes.items():
            if owner == net:
                metal[layer].extend(boxes)
    metal_index = {layer: Index(boxes) for layer, boxes in metal.items()}
    pin_index = {layer: Index(boxes) for (owner, layer), boxes in pins.items() if owner == net}
    via_index = {layer: Index(boxes) for (owner, layer), boxes in vias.items() if owner == net}
    via_current = defaultdict(float)
    worst = {}
    lost = inside_cells = rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header[:len(COLUMNS)] != COLUMNS:
            raise CannotRun(f"{path} has the columns {header}, not {COLUMNS}")
        for row in reader:
            if not row:
                continue
            rows += 1
            try:
                first = (float(row[1]), float(row[2]))
                second = (float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (ValueError, IndexError):
                raise CannotRun(f"unparsed line {rows + 1} of {path}: {row}")
            lower, upper = row[0], row[3]

            if lower == upper:
                index = metal_index.get(lower)
                held = [box for _, box in index.holding(first, second)] if index else []
                if not held and index:
                    held = [box for point in (first, second) for _, box in index.holding(point)]
                if not held:
                    lost += 1
                    continue
                if lower not in limits:
                    raise CannotRun(f"the technology LEF gives {lower} no DC limit")
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in held)
                density = POWER_SCALE * amperes * 1e3 / width
                share = density / limits[lower]
                if share > worst.get(lower, (0.0,))[0]:
                    worst[lower] = (share, density, f"{width:g} um wide at ({first[0]:g}, {first[1]:g})")
                continue

            cut = cut_between(order, kinds, lower, upper)
            index = via_index.get(cut)
            held = [entry for point in (first, second) for entry in index.holding(point)] if index else []
            if not held and index:
                middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
                held = index.near(middle, VIA_REACH_UM)
            if not held:
                if all(layer in pin_index and any(True for _ in pin_index[layer].holding(point))
                       for layer, point in ((lower, first), (upper, second))):
                    inside_cells += 1
                else:
                    lost += 1
                continue
            number, _ = min(held, key=lambda entry: (entry[1][2] - entry[1][0]) * (entry[1][3] - entry[1][1]))
            via_current[(cut, number)] += amperes
    if rows == 0:
        raise CannotRun(f"{path} holds no segment")
    if lost:
        raise CannotRun(f"{lost} of {rows} segments of {net} lie on no supply shape of the database")

    for (cut, number), amperes in via_current.items():
        x0, y0, x1, y1, count = vias[(net, cut)][number]
        if cut not in limits:
            raise CannotRun(f"the technology LEF gives {cut} no DC limit")
        density = POWER_SCALE * amperes * 1e3 / count
        share = density / limits[cut]
        if share > worst.get(cut, (0.0,))[0]:
            worst[cut] = (share, density, f"{count} cuts at ({(x0 + x1) / 2:g}, {(y0 + y1) / 2:g})")
    return rows, inside_cells, worst


# ============================================================================
# Rating
# ============================================================================
def lef_conditions(path):
    """Lines of the technology LEF that state a temperature or lifetime."""
    found = []
    with open(path) as stream:
        for line in stream:
            if re.search(r"TEMPERATURE|LIFETIME|\byears?\b|deg\s*C|\d\s*C\b|°", line, re.I):
                found.append(line.strip())
    return found


def equivalent_share(exponent, activation_ev):
    """Share of the specification's limit that gives the part's rated life (Black's equation)."""
    spec_kelvin = SPEC_CELSIUS + 273.15
    part_kelvin = PART_CELSIUS + 273.15
    life = PART_YEARS / SPEC_YEARS * math.exp(activation_ev / BOLTZMANN_EV * (1 / spec_kelvin - 1 / part_kelvin))
    return life ** (-1 / exponent)


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Supply electromigration report of a sign-off run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--ir", required=True, help="signoff's ir folder with NET.current.csv")
    parser.add_argument("--odb", required=True, help="the routed database that signoff analysed")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    nets = []
    try:
        for path in (args.ir, args.odb, args.lef):
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        files = sorted(name for name in os.listdir(args.ir) if name.endswith(".current.csv"))
        if not files:
            raise CannotRun(f"{args.ir} holds no NET.current.csv")
        order, kinds, limits = check_em.read_limits(args.lef)
        conditions = lef_conditions(args.lef)
        wires, pins, vias = check_em.read_shapes(args.odb)
        owners = {re.sub(r"[^\w.!-]", "_", owner): owner for owner, _ in wires}
        worst_share = 0.0
        for name in files:
            stem = name[:-len(".current.csv")]
            if stem not in owners:
                raise CannotRun(f"{stem} has no supply wires in {args.odb}")
            net = owners[stem]
            segments, inside, layers = judge_layers(os.path.join(args.ir, name), net, wires, pins, vias,
                                                    order, kinds, limits)
            if not layers:
                raise CannotRun(f"no segment of {net} was judged")
            top_layer = max(layers, key=lambda layer: layers[layer][0])
            top = layers[top_layer]
            worst_share = max(worst_share, top[0])
            nets.append((net, segments, inside, top_layer, top))
            for layer in sorted(layers, key=order.index):
                share, density, where = layers[layer]
                unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
                rows.append((net, layer, f"{density:.4f}", f"{limits[layer]:g}", unit, f"{100 * share:.1f}",
                             "met" if share <= LIMIT_SHARE else "missed", where))
    except (CannotRun, OSError) as error:
        print(f"FAIL  EM report: cannot run: {error}")
        return 1

    text = [title(f"Supply electromigration, run {args.run}")]
    text.append(f"Run {args.run} (commit {args.commit}) was read from the currents of sign-off's static "
                f"supply analysis, which solves each core rail at the workload's power. Every current is "
                f"scaled by {POWER_SCALE}, to 1.25 times that power. A wire segment is judged per micron of "
                f"the supply shape that holds it and a via array per cut, against the technology LEF's "
                f"DCCURRENTDENSITY. The specification's bar is {100 * LIMIT_SHARE:.0f}% of that limit.\n")
    text.append(title("1. Results", "-"))
    text.append("The table below gives the worst share of the DC limit on each net.\n")
    text.append(table(("Net", "Segments", "Cuts in pads or macros", "Worst (%)", "Result", "Where"),
                      [(net, segments, inside, f"{100 * top[0]:.1f}",
                        "met" if top[0] <= LIMIT_SHARE else "missed", f"{layer} {top[2]}")
                       for net, segments, inside, layer, top in nets]))
    text.append(f"The table below splits each net by layer. Densities are at {POWER_SCALE} times power.\n")
    text.append(table(("Net", "Layer", "Density", "LEF limit", "Unit", "Share (%)", "Result", "Where (um)"), rows))
    low, high, amperes = SPEC_METAL1_NARROW
    for net, _, _, layer, (share, density, where) in nets:
        match = re.match(r"([\d.]+) um wide", where)
        if layer != "Metal1" or not match or not low <= float(match.group(1)) <= high:
            continue
        width = float(match.group(1))
        text.append(f"The worst {net} segment is a Metal1 line {width:g} um wide. The process specification "
                    f"limits lines of that width to {amperes:g} mA, and this segment carries "
                    f"{100 * density * width / amperes:.1f}% of that. The LEF's {limits['Metal1']:g} mA/um is "
                    f"the stricter rule there, and it is the one judged.\n")

    text.append(title("2. Rating", "-"))
    if conditions:
        text.append("The technology LEF states the conditions below for its limits.\n")
        text.append(bullets(conditions))
    else:
        text.append("The technology LEF states no temperature or lifetime for its DC limits. The kit's "
                    "SG13G2 Process Specification (Rev. 1.2, section 2.15, Maximum Current Densities) gives "
                    f"the same values for {SPEC_YEARS:g} years at {SPEC_CELSIUS:g} C.\n")
    text.append(f"The part is rated for {PART_YEARS:g} years of continuous duty at {PART_CELSIUS:g} C "
                f"junction, which is longer and hotter. By Black's equation the share of the LEF limit that "
                f"gives the same life at the rating depends on the current exponent n and the activation "
                f"energy Ea, which the kit does not give. The table below gives that share for the usual "
                f"range of both.\n")
    text.append(table(("Exponent n", "Ea 0.7 eV (%)", "Ea 0.9 eV (%)"),
                      [(exponent, f"{100 * equivalent_share(exponent, 0.7):.0f}",
                        f"{100 * equivalent_share(exponent, 0.9):.0f}") for exponent in (1, 2)]))
    for exponent in (1, 2):
        shares = [equivalent_share(exponent, ea) for ea in (0.7, 0.9)]
        if min(shares) >= LIMIT_SHARE:
            text.append(f"With n = {exponent} the {100 * LIMIT_SHARE:.0f}% bar lies inside the share for the "
                        f"rating, so a net that meets the bar also meets the rating.\n")
        else:
            text.append(f"With n = {exponent} the {100 * LIMIT_SHARE:.0f}% bar lies above the share for the "
                        f"rating, so meeting the bar alone does not cover the rating.\n")
    low_share = min(equivalent_share(n, ea) for n in (1, 2) for ea in (0.7, 0.9))
    text.append(f"A density under {100 * low_share:.0f}% of the LEF limit covers the rating for every value "
                f"in the table.\n")

    text.append(title("3. Not covered", "-"))
    text.append("Only the core supplies that sign-off analysed are judged. Currents inside pads and macros, "
                "signal nets, AC (RMS and peak) limits and Joule heating were not analysed.\n")
    text.append(f"This report was written by signoff/report_em.py from {shown(args.ir)} and {shown(args.odb)}.\n")
    write(args.out, "\n".join(text))
    print(f"DONE  EM report: worst {100 * worst_share:.1f}% of the DC limit at {POWER_SCALE} x power "
          f"(bar {100 * LIMIT_SHARE:.0f}%), in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
