#!/usr/bin/env python3
# ============================================================================
# report_ir.py
# Static IR drop report of a sign-off run
# ============================================================================
"""Usage: report_ir.py --run NAME --commit SHA --signoff build/signoff/ldg_chip --out NAME_ir_drop.rst

Reads the run's report.json and ir/NET.voltage.csv, and writes the report
with a drop map (PNG) beside it.
"""

import argparse
import csv
import os
import re
import sys

from report_rst import (CannotRun, bullets, check, figure, heat, read_json, read_toml, shown, table, title,
                        write, write_png)

POWER_SCALE = 1.25
RAILS = ("VDD", "VSS")
MAP_PIXELS = 240
TOLERANCE_MV = 0.01


# ============================================================================
# Inputs
# ============================================================================
def read_log(path):
    """Supply voltage and worst drop from the analysis log, in volts."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    found = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.M)
        if not match:
            raise CannotRun(f"{path} gives no '{label}'")
        found[key] = float(match.group(1))
    return found


def read_voltages(path, ground, supply):
    """Drop at every cell supply pin: (drop in V, instance, x, y)."""
    points = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = [name.strip() for name in next(reader, [])]
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise CannotRun(f"{path} has the columns {header}")
            for number, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (ValueError, IndexError):
                    raise CannotRun(f"unparsed line {number} of {path}: {row}")
                points.append((volts if ground else supply - volts, row[0].replace("\\", ""), x, y))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not points:
        raise CannotRun(f"{path} holds no voltage")
    return points


# ============================================================================
# Drop map
# ============================================================================
def drop_map(path, rails, die, scale_volts):
    """Worst drop in each bin of the die, one panel per rail, side by side."""
    gap = 8
    width = len(rails) * MAP_PIXELS + (len(rails) - 1) * gap
    pixels = [[(255, 255, 255)] * width for _ in range(MAP_PIXELS)]
    for panel, (_, points) in enumerate(rails):
        worst = [[-1.0] * MAP_PIXELS for _ in range(MAP_PIXELS)]
        for drop, _, x, y in points:
            column = min(MAP_PIXELS - 1, max(0, int(x / die[0] * MAP_PIXELS)))
            row = min(MAP_PIXELS - 1, max(0, int((1 - y / die[1]) * MAP_PIXELS)))
            worst[row][column] = max(worst[row][column], drop)
        left = panel * (MAP_PIXELS + gap)
        for row in range(MAP_PIXELS):
            for column in range(MAP_PIXELS):
                value = worst[row][column]
                pixels[row][left + column] = (225, 225, 235) if value < 0 else heat(value / scale_volts)
        for row in range(MAP_PIXELS):
            for column in (0, MAP_PIXELS - 1):
                pixels[row][left + column] = (0, 0, 0)
        for column in range(MAP_PIXELS):
            pixels[0][left + column] = pixels[MAP_PIXELS - 1][left + column] = (0, 0, 0)
    write_png(path, pixels)


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Static IR drop report of a sign-off run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff", required=True, help="the run's sign-off folder")
    parser.add_argument("--config", default="signoff/ldg_chip.toml")
    parser.add_argument("--limits", default="signoff/ldg_chip.limits.toml")
    parser.add_argument("--out", required=True, help="the .rst to write; the PNG goes beside it")
    args = parser.parse_args()
    picture = os.path.splitext(args.out)[0] + ".png"

    try:
        report = read_json(os.path.join(args.signoff, "report.json"))
        ir = check(report, "ir")
        power = check(report, "power")
        limits = read_toml(args.limits)
        config = read_toml(args.config)
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        corner = limits["power"]["corner"]
        mode = limits["power"]["mode"]
        window = (config["power"]["from_ns"], config["power"]["to_ns"])
        power_mw = figure(report, "power_mw")
        pad_mw = figure(report, "pad_power_mw")
        from_ns = figure(report, f"bench_{window[0]}")
        to_ns = figure(report, f"bench_{window[1]}")
        die = (figure(report, "die_width_um"), figure(report, "die_height_um"))
        workload = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
        annotated = next((item["text"] for item in power["items"] if item["name"] == "annotated"), None)
        if workload is None or annotated is None:
            raise CannotRun("the sign-off power check gives no total or annotation item")

        rails = []
        rows = []
        supply = None
        for rail in RAILS:
            log = read_log(os.path.join(args.signoff, "ir", f"{rail}.log"))
            ground = log["supply"] == 0.0
            if not ground:
                supply = log["supply"]
            item = next((item for item in ir["items"] if item["name"] == f"drop/{rail}"), None)
            if item is None:
                raise CannotRun(f"the sign-off ir check has no item drop/{rail}")
            rails.append((rail, ground, log, item))
        if supply is None:
            raise CannotRun("no rail gives a supply voltage")

        measured = []
        for rail, ground, log, item in rails:
            points = read_voltages(os.path.join(args.signoff, "ir", f"{rail}.voltage.csv"), ground, supply)
            worst = max(points, key=lambda point: (point[0], not point[1].startswith("FILLER")))
            if abs(worst[0] - log["worst"]) * 1e3 > TOLERANCE_MV + 0.005:
                raise CannotRun(f"{rail}: the worst pin drop {worst[0] * 1e3:.3f} mV differs from the "
                                f"log's {log['worst'] * 1e3:.3f} mV")
            measured.append((rail, points))
            drop_pct = 100 * worst[0] / supply
            scaled_pct = POWER_SCALE * drop_pct
            rows.append((rail, f"{worst[0] * 1e3:.2f}", f"{drop_pct:.3f}", f"{POWER_SCALE * worst[0] * 1e3:.2f}",
                         f"{scaled_pct:.3f}", f"{POWER_SCALE * limit_pct:.1f}",
                         "met" if scaled_pct <= POWER_SCALE * limit_pct else "missed",
                         f"``{worst[1]}`` ({worst[2]:.1f}, {worst[3]:.1f})"))
        scale_volts = POWER_SCALE * max(point[0] for _, points in measured for point in points)
        drop_map(picture, measured, die, scale_volts / POWER_SCALE)
    except (CannotRun, KeyError, ValueError) as error:
        print(f"FAIL  IR report: cannot run: {error}")
        return 1

    text = [title(f"Static IR drop, run {args.run}")]
    text.append(f"Run {args.run} (commit {args.commit}) was analysed by sign-off's ir check, a static "
                f"solution of each core rail at the {corner} corner in {mode} mode with the power of the "
                f"workload run. Static drop is linear in current, so the figures at 1.25 times the "
                f"workload's power are the analysed drops scaled by {POWER_SCALE}. The limit is the "
                f"specification's {POWER_SCALE * limit_pct:.1f}% of the {supply:g} V supply at that power "
                f"({limit_pct:g}% at the workload's own power).\n")
    text.append(title("1. Results", "-"))
    text.append("The table below gives the worst drop of each rail, read at the supply pins of the cells "
                "and macros, and where it occurs (um).\n")
    text.append(table(("Rail", "Drop (mV)", "(%)", "At 1.25 x (mV)", "(%)", "Limit (%)", "Result",
                       "Worst location"), rows))
    text.append(f"The picture below maps the worst drop in each {die[0] / MAP_PIXELS:.1f} um square of the "
                f"die, VDD on the left and VSS on the right. White is no drop and dark red is "
                f"{scale_volts * 1e3:.2f} mV at 1.25 times power ({scale_volts / POWER_SCALE * 1e3:.2f} mV "
                f"as analysed). Grey squares hold no supply pin.\n")
    text.append(f".. image:: {os.path.basename(picture)}\n   :width: 100%\n")
    text.append(title("2. Workload", "-"))
    text.append(f"The power comes from the bench's workload run (all channels at full scale with "
                f"adaptation running), counted over the window that the run reports as "
                f"``{window[0]}`` to ``{window[1]}``, {from_ns / 1e3:.1f} to {to_ns / 1e3:.1f} us "
                f"({(to_ns - from_ns) / 1e3:.1f} us). It is {power_mw:.2f} mW in all, of which "
                f"{pad_mw:.2f} mW is in the pads. The power check reports the lines below.\n")
    text.append(bullets([workload, f"activity annotated at {annotated}"] + power.get("notes", [])))
    text.append(title("3. Not covered", "-"))
    text.append("The analysis is static. Dynamic drop, the package and bond wires, and the pads' own supplies "
                "were not analysed. The ir check notes the following.\n")
    text.append(bullets(ir.get("notes", [])))
    text.append(f"This report was written by signoff/report_ir.py from {shown(args.signoff)}.\n")
    write(args.out, "\n".join(text))

    worst = max(float(row[4]) for row in rows)
    print(f"DONE  IR report: worst {worst:.3f}% at {POWER_SCALE} x power (limit {POWER_SCALE * limit_pct:.1f}%), "
          f"in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
