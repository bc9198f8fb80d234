#!/usr/bin/env python3
# ============================================================================
# check_em.py
# Supply current density at 1.25 times workload power
# ============================================================================
"""Usage: check_em.py --ir build/signoff/ldg_chip/ir --odb 6_final.odb [--lef tech.lef]

Each segment of the static analysis carries its current in amperes. A wire
segment is judged per micron of the supply shape that holds it, a via per cut,
against the technology LEF's DCCURRENTDENSITY (mA per um, mA per cut).
"""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

POWER_SCALE = 1.25
LIMIT_SHARE = 0.60
BIN_UM = 50.0
EPSILON_UM = 1e-3
VIA_REACH_UM = 10.0
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


# ============================================================================
# Technology limits
# ============================================================================
def read_limits(lef_path):
    """Layer order, layer types and DC limits from the technology LEF."""
    order, kinds, limits = [], {}, {}
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
                order.append(layer)
            elif words[0] == "END" and layer and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                kinds[layer] = words[1].rstrip(";")
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CannotRun(f"unparsed DCCURRENTDENSITY of {layer}: {line.strip()}")
                limits[layer] = float(words[2])
    if not limits:
        raise CannotRun(f"{lef_path} has no DCCURRENTDENSITY")
    return order, kinds, limits


def cut_between(order, kinds, lower, upper):
    """The cut layer between two routing layers."""
    if lower not in order or upper not in order:
        raise CannotRun(f"layers {lower} and {upper} are not in the technology LEF")
    first, last = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[first + 1:last] if kinds.get(name) == "CUT"]
    if len(cuts) != 1:
        raise CannotRun(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# ============================================================================
# Supply shapes
# ============================================================================
DUMP = r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(EM_SHAPES) w]
proc um {value} { return [expr {double($value) / $::dbu}] }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
          continue
        }
        puts $out "wire\t$name\t[$layer getName]\t[um [expr {$x + [$shape xMin]}]]\t[um [expr {$y + [$shape yMin]}]]\t[um [expr {$x + [$shape xMax]}]]\t[um [expr {$y + [$shape yMax]}]]"
      }
      dict for {layer count} $cuts {
        puts $out "via\t$name\t$layer\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t$count"
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin\t$name\t[[$box getTechLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $out "pin\t$name\t[$layer getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
    }
  }
}
close $out
"""


def read_shapes(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        shapes = os.path.join(folder, "shapes.tsv")
        with open(script, "w") as stream:
            stream.write(DUMP)
        environment = dict(os.environ, EM_ODB=odb_path, EM_SHAPES=shapes)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                    env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotRun(f"openroad could not dump the supply shapes: {error}")
        if result.returncode != 0 or not os.path.exists(shapes):
            raise CannotRun("openroad could not dump the supply shapes:\n" + result.stdout[-2000:] + result.stderr[-2000:])
        wires, pins, vias = defaultdict(list), defaultdict(list), defaultdict(list)
        with open(shapes) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "wire" and len(fields) == 7:
                    wires[(fields[1], fields[2])].append(tuple(map(float, fields[3:7])))
                elif fields[0] == "pin" and len(fields) == 7:
                    pins[(fields[1], fields[2])].append(tuple(map(float, fields[3:7])))
                elif fields[0] == "via" and len(fields) == 8:
                    vias[(fields[1], fields[2])].append((*map(float, fields[3:7]), int(fields[7])))
                else:
                    raise CannotRun(f"unparsed shape line: {line.strip()}")
    if not wires:
        raise CannotRun(f"{odb_path} has no supply wires")
    return wires, pins, vias


class Index:
    """Rectangles binned on a coarse grid, for point lookups."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for number, box in enumerate(boxes):
            for i in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for j in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    self.bins[(i, j)].append(number)

    def near(self, point, reach):
        """The box whose centre lies nearest the point, within reach."""
        x, y = point
        found = []
        for i in range(int((x - reach) // BIN_UM), int((x + reach) // BIN_UM) + 1):
            for j in range(int((y - reach) // BIN_UM), int((y + reach) // BIN_UM) + 1):
                for number in self.bins.get((i, j), ()):
                    box = self.boxes[number]
                    distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                    if distance <= reach:
                        found.append((distance, number, box))
        return [(number, box) for _, number, box in sorted(found)[:1]]

    def holding(self, *points):
        x, y = points[0]
        for number in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), ()):
            box = self.boxes[number]
            if all(box[0] - EPSILON_UM <= px <= box[2] + EPSILON_UM and
                   box[1] - EPSILON_UM <= py <= box[3] + EPSILON_UM for px, py in points):
                yield number, box


# ============================================================================
# Segments
# ============================================================================
def judge_net(path, net, wires, pins, vias, order, kinds, limits):
    metal = defaultdict(list)
    for shapes in (wires, pins):
        for (owner, layer), boxes in shapes.items():
            if owner == net:
                metal[layer].extend(boxes)
    metal_index = {layer: Index(boxes) for layer, boxes in metal.items()}
    pin_index = {layer: Index(boxes) for (owner, layer), boxes in pins.items() if owner == net}
    via_index = {layer: Index(boxes) for (owner, layer), boxes in vias.items() if owner == net}
    via_current = defaultdict(float)
    worst_wire = (0.0, "")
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

            # Wire: the widest shape that holds both ends, else one end
            if lower == upper:
                index = metal_index.get(lower)
                held = [box for _, box in index.holding(first, second)] if index else []
                if not held and index:
                    held = [box for point in (first, second) for _, box in index.holding(point)]
                if not held:
                    lost += 1
                    continue
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in held)
                if lower not in limits:
                    raise CannotRun(f"the technology LEF gives {lower} no DC limit")
                ratio = POWER_SCALE * amperes * 1e3 / width / limits[lower]
                if ratio > worst_wire[0]:
                    worst_wire = (ratio, f"{lower} {width:g} um wide at ({first[0]:g}, {first[1]:g})")
                continue

            # Via: the nearest via array of the grid on that cut layer
            cut = cut_between(order, kinds, lower, upper)
            index = via_index.get(cut)
            held = [entry for point in (first, second) for entry in index.holding(point)] if index else []
            if not held and index:
                middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
                held = [entry for entry in index.near(middle, VIA_REACH_UM)]
            if not held:
                # Cut layers inside a pad or macro are the cell's own, with no via of the grid.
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

    # A via array may be split over several segments, so its current is summed.
    worst_via = (0.0, "")
    for (cut, number), amperes in via_current.items():
        x0, y0, x1, y1, count = vias[(net, cut)][number]
        if cut not in limits:
            raise CannotRun(f"the technology LEF gives {cut} no DC limit")
        ratio = POWER_SCALE * amperes * 1e3 / count / limits[cut]
        if ratio > worst_via[0]:
            worst_via = (ratio, f"{cut} {count} cuts at ({(x0 + x1) / 2:g}, {(y0 + y1) / 2:g})")
    return rows, inside_cells, worst_wire, worst_via


# ============================================================================
# Verdict
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Supply current density at 1.25 times workload power")
    parser.add_argument("--ir", required=True, help="signoff's ir folder with NET.current.csv")
    parser.add_argument("--odb", required=True, help="the routed database that signoff analysed")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="*", default=[],
                        help="supply nets that must each have an analysis in --ir")
    args = parser.parse_args()

    try:
        for path in (args.ir, args.odb, args.lef):
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        files = sorted(name for name in os.listdir(args.ir) if name.endswith(".current.csv"))
        if not files:
            raise CannotRun(f"{args.ir} holds no NET.current.csv")
        # A net without its analysis is never judged as passing (run sign6:
        # read while sign-off was still writing VDD, the script judged VSS
        # alone).
        for net in args.nets:
            if f"{net}.current.csv" not in files:
                raise CannotRun(f"{args.ir} holds no {net}.current.csv")
        order, kinds, limits = read_limits(args.lef)
        wires, pins, vias = read_shapes(args.odb)
        worst = 0.0
        # Analysis files are named after the net with unusual characters replaced.
        owners = {re.sub(r"[^\w.!-]", "_", owner): owner for owner, _ in wires}
        for name in files:
            stem = name[:-len(".current.csv")]
            if stem not in owners:
                raise CannotRun(f"{stem} has no supply wires in {args.odb}")
            net = owners[stem]
            rows, inside, wire, via = judge_net(os.path.join(args.ir, name), net, wires, pins, vias,
                                                order, kinds, limits)
            print(f"      {net}: {rows} segments ({inside} cuts inside pads or macros not judged), "
                  f"wire {100 * wire[0]:.1f}% ({wire[1]}), via {100 * via[0]:.1f}% ({via[1]}) of the DC limit")
            worst = max(worst, wire[0], via[0])
    except (CannotRun, OSError) as error:
        print(f"FAIL  supply EM: cannot run: {error}")
        return 1

    summary = (f"worst current density at {POWER_SCALE} x power is {100 * worst:.1f}% of the DC limit "
               f"(limit {100 * LIMIT_SHARE:.0f}%)")
    if worst > LIMIT_SHARE:
        print(f"FAIL  supply EM: {summary}")
        return 1
    print(f"PASS  supply EM: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
