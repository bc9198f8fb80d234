#!/usr/bin/env python3
# ============================================================================
# report_em.py
# Supply electromigration report of a sign-off run
# ============================================================================
"""Usage: report_em.py --run NAME --commit SHA --solve em_solve.tsv --ir build/signoff/ldg_chip/ir
                    --odb 6_final.odb --out NAME_supply_em.rst

The judged figures are those of solve_em.py's own solve, read from the table
that it writes with --table. Sign-off's per-resistor currents are read as
check_em.py reads them, and are shown with the sums that rule them out.
"""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import check_em
from check_em import COLUMNS, EPSILON_UM, LIMIT_SHARE, POWER_SCALE, VIA_REACH_UM, CannotRun, Index, cut_between
from report_rst import bullets, shown, table, title, write
from solve_em import TABLE_COLUMNS, read_instance_pins

# The kit's process specification (SG13G2 Process Specification, Rev. 1.2,
# section 2.15) gives the LEF's current densities for 11 years at 105 C. Its
# Metal1 limit for lines 0.16 to 0.36 um wide is 0.36 mA, not 1 mA/um.
SPEC_YEARS = 11.0
SPEC_CELSIUS = 105.0
SPEC_METAL1_NARROW = (0.16, 0.36, 0.36)
PART_YEARS = 15.0
PART_CELSIUS = 110.0
BOLTZMANN_EV = 8.617333e-5
EXCESS_FLOOR_A = 1e-9


# ============================================================================
# Own solve table
# ============================================================================
NET_COLUMNS = TABLE_COLUMNS[TABLE_COLUMNS.index("layers"):]
INTEGERS = ("layers", "segments", "nodes", "iterations")
NUMBERS = ("share", "density", "limit", "width_or_cuts", "kirchhoff_a", "source_ma", "sink_ma", "volts",
           "drop_mv", "signoff_drop_mv")


def read_solve(path):
    """Per net, the solve figures and the worst row of every layer, from solve_em.py's table."""
    try:
        with open(path, newline="") as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read the own solve's table: {error}")
    if not text:
        raise CannotRun(f"{path} is empty")
    if not text.endswith("\n"):
        raise CannotRun(f"the last line of {path} is cut short")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != TABLE_COLUMNS:
        raise CannotRun(f"{path} has the columns {lines[0].split(chr(9))}, not {TABLE_COLUMNS}")
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise CannotRun(f"line {number} of {path} has {len(fields)} fields, not {len(TABLE_COLUMNS)}")
        row = dict(zip(TABLE_COLUMNS, fields))
        try:
            for name in INTEGERS:
                row[name] = int(row[name])
            for name in NUMBERS:
                row[name] = float(row[name])
        except ValueError as error:
            raise CannotRun(f"unparsed line {number} of {path}: {error}")
        if row["unit"] not in ("mA/um", "mA/cut") or row["share"] < 0 or row["limit"] <= 0:
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
        figures = {name: row[name] for name in NET_COLUMNS}
        if row["net"] not in nets:
            nets[row["net"]] = {"figures": figures, "layers": {}}
        net = nets[row["net"]]
        if net["figures"] != figures:
            raise CannotRun(f"line {number} of {path} gives {row['net']} other solve figures than its first line")
        if row["layer"] in net["layers"]:
            raise CannotRun(f"line {number} of {path} repeats {row['net']} {row['layer']}")
        net["layers"][row["layer"]] = row
    if not nets:
        raise CannotRun(f"{path} holds no result")
    for name, net in nets.items():
        if len(net["layers"]) != net["figures"]["layers"]:
            raise CannotRun(f"{path} holds {len(net['layers'])} layers of {name}, not "
                            f"{net['figures']['layers']}")
    return nets


# ============================================================================
# Sign-off's currents
# ============================================================================
def judge_layers(path, net, wires, pins, vias, order, kinds, limits):
    """check_em.py's reading of one net, with the file's node sums and wire lengths."""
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
    largest = defaultdict(float)
    total = defaultdict(float)
    length = defaultdict(float)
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

            # Node sums
            for node in ((lower, *first), (upper, *second)):
                total[node] += amperes
                if amperes > largest[node]:
                    largest[node] = amperes

            if lower == upper:
                length[lower] += abs(second[0] - first[0]) + abs(second[1] - first[1])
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
                if share > worst.get(lower, (-1.0,))[0]:
                    worst[lower] = (share, density, f"{width:g} um wide at ({first[0]:g}, {first[1]:g})",
                                    (first, second, width, amperes))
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
        if share > worst.get(cut, (-1.0,))[0]:
            worst[cut] = (share, density, f"{count} cuts at ({(x0 + x1) / 2:g}, {(y0 + y1) / 2:g})", None)

    # A node where only cells draw can show no more excess than the current drawn there.
    excess = defaultdict(lambda: [0, 0, 0.0])
    for node, amperes in total.items():
        over = 2 * largest[node] - amperes
        entry = excess[node[0]]
        entry[0] += 1
        if over > EXCESS_FLOOR_A:
            entry[1] += 1
            entry[2] += over
    return rows, inside_cells, worst, excess, length


def drawn_length(boxes):
    """Length of the lines that the boxes draw, overlaps counted once."""
    lines = defaultdict(list)
    for x0, y0, x1, y1 in boxes:
        if x1 - x0 >= y1 - y0:
            lines[("x", round(y0, 3), round(y1, 3))].append((x0, x1))
        else:
            lines[("y", round(x0, 3), round(x1, 3))].append((y0, y1))
    drawn = 0.0
    for spans in lines.values():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low > end:
                drawn += end - start
                start, end = low, high
            else:
                end = max(end, high)
        drawn += end - start
    return drawn


def holds(box, point):
    return (box[0] - EPSILON_UM <= point[0] <= box[2] + EPSILON_UM and
            box[1] - EPSILON_UM <= point[1] <= box[3] + EPSILON_UM)


def outside(box, point):
    return math.hypot(max(box[0] - point[0], 0.0, point[0] - box[2]), max(box[1] - point[1], 0.0, point[1] - box[3]))


def worst_segment(net, layer, segment, rails, cell_pins, masters):
    """Where sign-off's worst wire segment of a net lies, in a sentence."""
    first, second, width, amperes = segment
    text = (f"The worst {net} segment of sign-off's file runs on {layer} from ({first[0]:g}, {first[1]:g}) to "
            f"({second[0]:g}, {second[1]:g}) and carries {amperes * 1e3:.3f} mA at 1 x power.")
    off = [point for point in (first, second) if not any(holds(rail, point) for rail in rails)]
    if not off:
        return text + f" It lies on a rail of the net, and the widest shape holding it is {width:g} um wide.\n"
    owners = sorted({shape[4] for shape in cell_pins if holds(shape, first) and holds(shape, second)})
    if len(off) == 2:
        text += " Neither end lies on a rail of the net."
    else:
        gap = min(outside(rail, point) for rail in rails for point in off)
        text += f" One end lies on the rail and the other {gap:.2f} um off it."
    if not owners:
        return text + f" No cell pin holds both ends, and the widest shape holding one is {width:g} um wide.\n"
    cells = ", ".join(f"``{owner}`` (class {masters.get(owner, 'unknown').replace('_', ' ')})"
                      for owner in owners[:3])
    return text + (f" Both ends lie inside the {layer} pin of {cells}, and the widest shape holding them is "
                   f"{width:g} um wide.\n")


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


def result(share):
    return "met" if share <= LIMIT_SHARE else "missed"


def percent(share):
    return f"{100 * share:.1f}"


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Supply electromigration report of a sign-off run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--solve", required=True, help="solve_em.py's table (--table) of the same run")
    parser.add_argument("--ir", required=True, help="signoff's ir folder with NET.current.csv")
    parser.add_argument("--odb", required=True, help="the routed database that signoff analysed")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff_rows = []
    signoff_nets = []
    try:
        solved = read_solve(args.solve)
        for path in (args.ir, args.odb, args.lef):
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        files = sorted(name for name in os.listdir(args.ir) if name.endswith(".current.csv"))
        if not files:
            raise CannotRun(f"{args.ir} holds no NET.current.csv")
        order, kinds, limits = check_em.read_limits(args.lef)
        conditions = lef_conditions(args.lef)
        wires, pins, vias = check_em.read_shapes(args.odb)
        _, cell_pins, masters = read_instance_pins(args.odb)
        owners = {re.sub(r"[^\w.!-]", "_", owner): owner for owner, _ in wires}
        nets = []
        for name in files:
            stem = name[:-len(".current.csv")]
            if stem not in owners:
                raise CannotRun(f"{stem} has no supply wires in {args.odb}")
            nets.append(owners[stem])
        if sorted(nets) != sorted(solved):
            raise CannotRun(f"the own solve's table holds the nets {', '.join(sorted(solved))}, and "
                            f"{args.ir} the nets {', '.join(sorted(nets))}")

        # Sign-off's currents, as check_em.py reads them
        for net, name in zip(nets, files):
            segments, inside, layers, excess, length = judge_layers(os.path.join(args.ir, name), net, wires, pins,
                                                                    vias, order, kinds, limits)
            if segments != solved[net]["figures"]["segments"]:
                raise CannotRun(f"the own solve's table gives {net} {solved[net]['figures']['segments']} "
                                f"segments, and {name} holds {segments}")
            if not layers:
                raise CannotRun(f"no segment of {net} was judged")
            top_layer = max(layers, key=lambda layer: layers[layer][0])
            top = layers[top_layer]
            wire_layers = [layer for layer in layers if layers[layer][3]]
            if not wire_layers:
                raise CannotRun(f"no wire segment of {net} was judged")
            wire_layer = max(wire_layers, key=lambda layer: layers[layer][0])
            if "Metal1" not in length:
                raise CannotRun(f"{name} holds no Metal1 segment")
            signoff_nets.append(dict(net=net, segments=segments, inside=inside, layer=top_layer, top=top,
                                     excess=excess, length=length["Metal1"],
                                     drawn=drawn_length(wires.get((net, "Metal1"), [])),
                                     where=worst_segment(net, wire_layer, layers[wire_layer][3],
                                                         wires.get((net, wire_layer), []),
                                                         cell_pins.get(net, {}).get(wire_layer, []), masters)))
            for layer in sorted(layers, key=order.index):
                share, density, where, _ = layers[layer]
                unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
                signoff_rows.append((net, layer, f"{density:.4f}", f"{limits[layer]:g}", unit, percent(share),
                                     result(share), where))
    except (CannotRun, OSError) as error:
        print(f"FAIL  reports: supply EM: cannot run: {error}")
        return 1
    except Exception as error:
        print(f"FAIL  reports: supply EM: cannot run: {type(error).__name__}: {error}")
        return 1

    # Own solve figures
    worst_rows = {}
    layer_rows = []
    for net in nets:
        layers = solved[net]["layers"]
        ordered = sorted(layers, key=lambda layer: order.index(layer) if layer in order else len(order))
        worst_rows[net] = max(layers.values(), key=lambda row: row["share"])
        for layer in ordered:
            row = layers[layer]
            layer_rows.append((net, layer, f"{row['density']:.4f}", f"{row['limit']:g}", row["unit"],
                               f"{row['width_or_cuts']:g}", percent(row["share"]), f"{100 * LIMIT_SHARE:.0f}",
                               result(row["share"]), row["where"]))
    worst_share = max(row["share"] for row in worst_rows.values())

    text = [title(f"Supply electromigration, run {args.run}")]
    text.append(f"The core supplies {' and '.join(nets)} of run {args.run} (commit {args.commit}) are judged from the "
                f"project's own solve of the supply network (signoff/solve_em.py). It solves again the resistor "
                f"network of sign-off's static supply analysis, with resistances taken from the routed "
                f"database's supply shapes, cell pin nodes moved onto their rails, sinks from sign-off's power "
                f"of every instance and sources at sign-off's pad boxes. Every current is scaled by "
                f"{POWER_SCALE}, to 1.25 times the workload's power. A wire segment is judged per micron of "
                f"the supply shape that holds it and a via array per cut, against the technology LEF's "
                f"DCCURRENTDENSITY. The specification's bar is {100 * LIMIT_SHARE:.0f}% of that limit.\n")

    text.append(title("1. Results", "-"))
    text.append("The table below gives the worst share of the DC limit on each net.\n")
    text.append(table(("Net", "Worst (%)", "Bar (%)", "Result", "Layer", "Width or cuts", "Where (um)"),
                      [(net, percent(row["share"]), f"{100 * LIMIT_SHARE:.0f}", result(row["share"]), row["layer"],
                        f"{row['width_or_cuts']:g}", row["where"]) for net, row in worst_rows.items()]))
    text.append(f"The table below splits each net by layer. Densities are at {POWER_SCALE} times power, and the "
                f"width is that of the supply shape holding the worst segment.\n")
    text.append(table(("Net", "Layer", "Density", "LEF limit", "Unit", "Width or cuts", "Share (%)", "Bar (%)",
                       "Result", "Where (um)"), layer_rows))
    low, high, amperes = SPEC_METAL1_NARROW
    for net, row in worst_rows.items():
        width = row["width_or_cuts"]
        if row["layer"] != "Metal1" or not low <= width <= high:
            continue
        text.append(f"The worst {net} segment is a Metal1 line {width:g} um wide. The process specification "
                    f"limits lines of that width to {amperes:g} mA, and this segment carries "
                    f"{100 * row['density'] * width / amperes:.1f}% of that. The LEF's {row['limit']:g} mA/um is "
                    f"the stricter rule there, and it is the one judged.\n")
    text.append("The solve itself is checked as the table below shows. The Kirchhoff residual is the largest "
                "current left over at any node, and the drops are at 1 x power, beside the worst drop that "
                "sign-off's analysis reports.\n")
    text.append(table(("Net", "Segments", "Nodes after reduction", "Iterations", "Kirchhoff residual (A)",
                       "Sources (mA)", "Sinks (mA)", "Worst drop (mV)", "Sign-off drop (mV)"),
                      [(net, figures["segments"], figures["nodes"], figures["iterations"],
                        f"{figures['kirchhoff_a']:.1e}", f"{figures['source_ma']:.3f}", f"{figures['sink_ma']:.3f}",
                        f"{figures['drop_mv']:.2f}", f"{figures['signoff_drop_mv']:.2f}")
                       for net, figures in ((net, solved[net]["figures"]) for net in nets)]))

    text.append(title("2. Sign-off's per-resistor currents", "-"))
    text.append("Sign-off's static analysis writes a current for every resistor of its network. Read with the "
                "segment matching, shapes and limits of signoff/check_em.py, they give the figures below. The "
                "own solve stands in for them, for the reasons given after the tables.\n")
    text.append(table(("Net", "Segments", "Cuts in pads or macros", "Worst (%)", "Result", "Where"),
                      [(entry["net"], entry["segments"], entry["inside"], percent(entry["top"][0]),
                        result(entry["top"][0]), f"{entry['layer']} {entry['top'][2]}")
                       for entry in signoff_nets]))
    text.append(f"The table below splits each net by layer. Densities are at {POWER_SCALE} times power.\n")
    text.append(table(("Net", "Layer", "Density", "LEF limit", "Unit", "Share (%)", "Result", "Where (um)"),
                      signoff_rows))
    broken = [entry["net"] for entry in signoff_nets
              if entry["excess"]["Metal1"][2] * 1e3 > solved[entry["net"]]["figures"]["sink_ma"]]
    text.append(("The file does not meet Kirchhoff's current law on " + " and ".join(broken) + ". "
                 if broken else "The file's Metal1 sums stay within the current drawn. ") +
                "At a Metal1 node only cells draw, so the largest current there can exceed the sum of the "
                "others by no more than the current drawn at that node, and over all Metal1 nodes by no more "
                "than the net draws. The table below gives these sums, counted where the excess is over 1 nA.\n")
    text.append(table(("Net", "Metal1 nodes", "Nodes over", "Metal1 excess (mA)", "All layers (mA)",
                       "Drawn (mA)"),
                      [(entry["net"], entry["excess"]["Metal1"][0], entry["excess"]["Metal1"][1],
                        f"{1e3 * entry['excess']['Metal1'][2]:.1f}",
                        f"{1e3 * sum(value[2] for value in entry['excess'].values()):.1f}",
                        f"{solved[entry['net']]['figures']['sink_ma']:.1f}") for entry in signoff_nets]))
    if any(entry["length"] > entry["drawn"] for entry in signoff_nets):
        text.append("The analysis also slices each rail with the pin shapes of the cells on it and chains the "
                    "pieces through their centres, so rail current zigzags through the pins' stubs. The Metal1 "
                    "segments then add up to more than the rails that are drawn, as the table below shows.\n")
    else:
        text.append("The Metal1 segments of the file add up to no more than the rails that are drawn, as the "
                    "table below shows.\n")
    text.append(table(("Net", "Metal1 segments (um)", "Drawn Metal1 rails (um)", "Ratio"),
                      [(entry["net"], f"{entry['length']:.0f}", f"{entry['drawn']:.0f}",
                        f"{entry['length'] / entry['drawn']:.2f}") for entry in signoff_nets]))
    for entry in signoff_nets:
        text.append(entry["where"])

    text.append(title("3. Rating", "-"))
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
                f"in the table. The own solve's worst, {percent(worst_share)}%, lies "
                f"{'under' if worst_share < low_share else 'above'} it.\n")

    text.append(title("4. Not covered", "-"))
    text.append("Only the core supplies that sign-off analysed are judged, on the resistor network of its "
                "analysis. Pad cells draw no current in the solve, because their power comes mostly from the "
                "IO supply. Currents inside pads and macros, signal nets, AC (RMS and peak) limits and Joule "
                "heating were not analysed.\n")
    text.append(f"This report was written by signoff/report_em.py from the table that signoff/solve_em.py "
                f"wrote ({shown(args.solve)}), whose segment counts agree with sign-off's files in "
                f"{shown(args.ir)}, and from {shown(args.odb)}.\n")
    write(args.out, "\n".join(text))
    print(f"DONE  reports: supply EM: worst {percent(worst_share)}% of the DC limit at {POWER_SCALE} x power in the "
          f"own solve (bar {100 * LIMIT_SHARE:.0f}%), in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
