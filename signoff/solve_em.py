#!/usr/bin/env python3
# ============================================================================
# solve_em.py
# Own solve of the supply network for current density
# ============================================================================
"""Usage: solve_em.py --ir build/signoff/ldg_chip/ir --odb 6_final.odb
                   --power build/signoff/ldg_chip/power/instances.tsv --nets VDD VSS [--lef tech.lef]
                   [--table em_solve.tsv]

The resistor list of sign-off's static analysis (NET.current.csv) is solved
again with resistances taken from the database's supply shapes, and its own
currents are not used. Every instance draws its total power over the supply
voltage. The densities at 1.25 times that power are judged against the
technology LEF's DCCURRENTDENSITY as check_em.py judges them.
"""

import os

# Thread pools are capped before numpy loads.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import argparse
import csv
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict
from types import SimpleNamespace

import numpy as np

import check_em
from check_em import COLUMNS, EPSILON_UM, LIMIT_SHARE, POWER_SCALE, VIA_REACH_UM, CannotRun, Index, cut_between

TOLERANCE = 1e-10
BALANCE = 1e-3
KIRCHHOFF = 1e-8
RAIL_REACH_UM = 2.0
MAX_ITERATIONS = 200000
BIN_ENTRIES = 4000000
PAIR_CHUNK = 8000000


# ============================================================================
# Sign-off inputs
# ============================================================================
TCL_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|(\[list)|(\])|([^\s\[\]"]+)')


def tcl_value(text):
    """A Tcl word or nested list of quoted words."""
    stack = [[]]
    for match in TCL_TOKEN.finditer(text):
        quoted, opening, closing, bare = match.groups()
        if quoted is not None:
            stack[-1].append(re.sub(r"\\(.)", r"\1", quoted))
        elif opening:
            stack.append([])
        elif closing:
            if len(stack) == 1:
                raise CannotRun(f"unbalanced Tcl list: {text[:80]}")
            inner = stack.pop()
            stack[-1].append(inner)
        else:
            stack[-1].append(bare)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise CannotRun(f"unparsed Tcl value: {text[:80]}")
    return stack[0][0]


def read_settings(path):
    """volts, ohms, sources and watts of sign-off's analysis script."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set ::so::(\w+) (.*)$", line.rstrip("\n"))
            if match and match.group(1) not in settings:
                settings[match.group(1)] = tcl_value(match.group(2))
    for name in ("volts", "ohms", "sources", "watts"):
        if name not in settings:
            raise CannotRun(f"{path} sets no ::so::{name}")
    try:
        volts = float(settings["volts"])
        ohms = {layer: float(value) for layer, value in tcl_pairs(settings["ohms"])}
        watts = {name: float(value) for name, value in tcl_pairs(settings["watts"])}
        sources = [(layer, tuple(float(value) for value in box)) for layer, box in settings["sources"]]
    except (TypeError, ValueError) as error:
        raise CannotRun(f"unparsed settings in {path}: {error}")
    if volts <= 0 or not sources or any(len(box) != 4 for _, box in sources):
        raise CannotRun(f"{path} gives no supply voltage or no source boxes")
    return volts, ohms, sources, watts


def tcl_pairs(items):
    if not isinstance(items, list) or len(items) % 2:
        raise CannotRun("a Tcl list of pairs has an odd length")
    return zip(items[0::2], items[1::2])


def read_signoff_drop(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*Worstcase IR drop\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    raise CannotRun(f"{path} has no worst-case IR drop")


def read_power(path):
    """Total power per instance in watts."""
    power = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        if "instance" not in header or "total_w" not in header:
            raise CannotRun(f"{path} has the columns {header}, not instance and total_w")
        name_column, power_column = header.index("instance"), header.index("total_w")
        for number, row in enumerate(reader, 2):
            try:
                power[row[name_column]] = float(row[power_column])
            except (ValueError, IndexError):
                raise CannotRun(f"unparsed line {number} of {path}: {row}")
    if not power:
        raise CannotRun(f"{path} lists no instance")
    return power


# ============================================================================
# Instance supply pins
# ============================================================================
PIN_DUMP = r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(EM_PINS) w]
proc um {value} { return [expr {double($value) / $::dbu}] }
puts $out "dbu\t$dbu"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    puts $out "term\t[$net getName]\t[string map {\\ {}} [$inst getName]]\t[$master getType]"
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $out "shape\t[$layer getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
    }
  }
}
close $out
"""


def read_instance_pins(odb_path):
    """dbu, and per net the pin shapes and master type of each instance."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "pins.tcl")
        dump = os.path.join(folder, "pins.tsv")
        with open(script, "w") as stream:
            stream.write(PIN_DUMP)
        environment = dict(os.environ, EM_ODB=odb_path, EM_PINS=dump)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                    env=environment, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotRun(f"openroad could not dump the instance pins: {error}")
        if result.returncode != 0 or not os.path.exists(dump):
            raise CannotRun("openroad could not dump the instance pins:\n" + result.stdout[-2000:] + result.stderr[-2000:])
        dbu = None
        shapes = defaultdict(lambda: defaultdict(list))
        kinds = {}
        current = None
        with open(dump) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "shape" and len(fields) == 6 and current:
                    shapes[current[0]][fields[1]].append((*map(float, fields[2:6]), current[1]))
                elif fields[0] == "term" and len(fields) == 4:
                    current = (fields[1], fields[2])
                    kinds[fields[2]] = fields[3]
                elif fields[0] == "dbu" and len(fields) == 2:
                    dbu = int(fields[1])
                else:
                    raise CannotRun(f"unparsed pin line: {line.strip()}")
    if not dbu:
        raise CannotRun(f"{odb_path} gave no database units")
    return dbu, shapes, kinds


# ============================================================================
# Box lookup
# ============================================================================
def inside_pairs(boxes, xs, ys):
    """(point, box) index pairs of every point inside a box, within EPSILON_UM."""
    boxes = np.asarray(boxes, dtype=float).reshape(-1, 4)
    xs, ys = np.asarray(xs, dtype=float), np.asarray(ys, dtype=float)
    empty = (np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64))
    if not len(boxes) or not len(xs):
        return empty
    low = boxes[:, :2] - EPSILON_UM
    high = boxes[:, 2:] + EPSILON_UM

    # Bin size grows until the binned boxes fit the budget
    size = 0.5
    while True:
        first = np.floor(low / size).astype(np.int64)
        last = np.floor(high / size).astype(np.int64)
        spans = last - first + 1
        counts = spans[:, 0] * spans[:, 1]
        if counts.sum() <= BIN_ENTRIES or size > 1e4:
            break
        size *= 2

    # Bins of every box
    owner = np.repeat(np.arange(len(boxes)), counts)
    step = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = first[owner, 0] + step // spans[owner, 1]
    row = first[owner, 1] + step % spans[owner, 1]
    keys = (column + 2) * (1 << 31) + (row + 2)
    order = np.argsort(keys, kind="stable")
    keys, owner = keys[order], owner[order]

    # Candidates in each point's bin, tested in chunks
    point_keys = (np.floor(xs / size).astype(np.int64) + 2) * (1 << 31) + np.floor(ys / size).astype(np.int64) + 2
    start = np.searchsorted(keys, point_keys, side="left")
    found = np.searchsorted(keys, point_keys, side="right") - start
    points_out, boxes_out = [], []
    bounds = np.cumsum(found)
    begin = 0
    while begin < len(xs):
        end = int(np.searchsorted(bounds, (bounds[begin - 1] if begin else 0) + PAIR_CHUNK, side="right"))
        end = max(end, begin + 1)
        chunk = np.arange(begin, end)
        number = found[chunk]
        point = np.repeat(chunk, number)
        offset = np.arange(number.sum()) - np.repeat(np.cumsum(number) - number, number)
        box = owner[np.repeat(start[chunk], number) + offset]
        hit = ((low[box, 0] <= xs[point]) & (xs[point] <= high[box, 0]) &
               (low[box, 1] <= ys[point]) & (ys[point] <= high[box, 1]))
        points_out.append(point[hit])
        boxes_out.append(box[hit])
        begin = end
    return np.concatenate(points_out), np.concatenate(boxes_out)


def widest(count, index, values):
    result = np.full(count, -1.0)
    np.maximum.at(result, index, values)
    return result


# ============================================================================
# Network
# ============================================================================
def read_network(path):
    network = SimpleNamespace()
    nodes = {}
    first, second = [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header[:len(COLUMNS)] != COLUMNS:
            raise CannotRun(f"{path} has the columns {header}, not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) < 6:
                raise CannotRun(f"unparsed line {number} of {path}: {row}")
            ends = []
            for key in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                node = nodes.get(key)
                if node is None:
                    node = nodes[key] = len(nodes)
                ends.append(node)
            first.append(ends[0])
            second.append(ends[1])
    if not first:
        raise CannotRun(f"{path} holds no segment")
    keys = list(nodes)
    network.layers = sorted({key[0] for key in keys})
    layer_number = {layer: number for number, layer in enumerate(network.layers)}
    try:
        network.x = np.array([float(key[1]) for key in keys])
        network.y = np.array([float(key[2]) for key in keys])
    except ValueError as error:
        raise CannotRun(f"unparsed coordinate in {path}: {error}")
    network.layer = np.array([layer_number[key[0]] for key in keys])
    network.first = np.array(first)
    network.second = np.array(second)
    network.x_read, network.y_read = network.x.copy(), network.y.copy()
    return network


def move_stub_nodes(network, net, wires, pin_shapes, masters):
    """Nodes on standard-cell pin stubs moved onto the rail that the stub leaves."""
    # The analysis slices each rail with the cell pin stubs on it into pieces and chains their
    # centres, so consecutive rail nodes often meet only through a node up or down a stub. The
    # rail current flows straight along the rail, so those nodes are moved onto it.
    moved = 0
    for number, layer in enumerate(network.layers):
        nodes = np.nonzero(network.layer == number)[0]
        rails = np.array(wires.get((net, layer), []), dtype=float).reshape(-1, 4)
        point, _ = inside_pairs(rails, network.x[nodes], network.y[nodes])
        off = np.ones(len(nodes), dtype=bool)
        off[point] = False
        nodes = nodes[off]
        cells = [shape for shape in pin_shapes.get(net, {}).get(layer, [])
                 if masters.get(shape[4], "").startswith("CORE")]
        stubs = np.array([shape[:4] for shape in cells], dtype=float).reshape(-1, 4)
        shapes_of = defaultdict(list)
        for number_of_shape, shape in enumerate(cells):
            shapes_of[shape[4]].append(number_of_shape)
        point, stub = inside_pairs(stubs, network.x[nodes], network.y[nodes])
        if not len(point):
            continue
        point, first = np.unique(point, return_index=True)
        owner = [cells[number_of_shape][4] for number_of_shape in stub[first]]
        nodes = nodes[point]
        x, y = network.x[nodes], network.y[nodes]

        # Nearest rail within reach
        near, rail = inside_pairs(rails + np.array([-RAIL_REACH_UM, -RAIL_REACH_UM, RAIL_REACH_UM, RAIL_REACH_UM]),
                                  x, y)
        gap = np.hypot(np.maximum(np.maximum(rails[rail, 0] - x[near], x[near] - rails[rail, 2]), 0),
                       np.maximum(np.maximum(rails[rail, 1] - y[near], y[near] - rails[rail, 3]), 0))
        order = np.lexsort((gap, near))
        near, rail = near[order], rail[order]
        first = np.r_[True, near[1:] != near[:-1]]
        chosen = np.full(len(nodes), -1)
        chosen[near[first]] = rail[first]
        box = rails[chosen]
        touching = np.array([any(stubs[shape, 0] <= rail[2] + EPSILON_UM and rail[0] <= stubs[shape, 2] + EPSILON_UM and
                                 stubs[shape, 1] <= rail[3] + EPSILON_UM and rail[1] <= stubs[shape, 3] + EPSILON_UM
                                 for shape in shapes_of[cell])
                             for cell, rail in zip(owner, box.tolist())], dtype=bool)
        bad = (chosen < 0) | ~touching
        if bad.any():
            where = nodes[np.nonzero(bad)[0][0]]
            raise CannotRun(f"{int(bad.sum())} {layer} nodes of {net} on cell pins meet no rail of the net, "
                            f"first ({network.x[where]:g}, {network.y[where]:g})")

        # Onto the rail's centre line, at the same place along it
        along_x = box[:, 2] - box[:, 0] >= box[:, 3] - box[:, 1]
        network.x[nodes] = np.where(along_x, np.clip(x, box[:, 0], box[:, 2]), (box[:, 0] + box[:, 2]) / 2)
        network.y[nodes] = np.where(along_x, (box[:, 1] + box[:, 3]) / 2, np.clip(y, box[:, 1], box[:, 3]))
        moved += len(nodes)
    return moved


def wire_resistance(network, net, wires, pins, ohms, limits):
    """Resistance and width of every wire segment, over its Manhattan length."""
    count = len(network.first)
    resistance = np.full(count, np.nan)
    width = np.full(count, np.nan)
    diagonal = spanning = 0
    a, b = network.first, network.second
    same = network.layer[a] == network.layer[b]
    for number, layer in enumerate(network.layers):
        segments = np.nonzero(same & (network.layer[a] == number))[0]
        if not len(segments):
            continue
        if layer not in ohms:
            raise CannotRun(f"sign-off gives {layer} no sheet resistance")
        if layer not in limits:
            raise CannotRun(f"the technology LEF gives {layer} no DC limit")
        boxes = np.array(wires.get((net, layer), []) + pins.get((net, layer), []), dtype=float).reshape(-1, 4)
        sizes = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
        x0, y0 = network.x[a[segments]], network.y[a[segments]]
        x1, y1 = network.x[b[segments]], network.y[b[segments]]

        # Widest shape holding both ends, else the narrower end
        point, box = inside_pairs(boxes, x0, y0)
        both = ((boxes[box, 0] - EPSILON_UM <= x1[point]) & (x1[point] <= boxes[box, 2] + EPSILON_UM) &
                (boxes[box, 1] - EPSILON_UM <= y1[point]) & (y1[point] <= boxes[box, 3] + EPSILON_UM))
        held = widest(len(segments), point[both], sizes[box[both]])
        start_end = widest(len(segments), point, sizes[box])
        point, box = inside_pairs(boxes, x1, y1)
        finish_end = widest(len(segments), point, sizes[box])
        lost = (held <= 0) & ((start_end <= 0) | (finish_end <= 0))
        if lost.any():
            where = segments[np.nonzero(lost)[0][0]]
            raise CannotRun(f"{int(lost.sum())} {layer} segments of {net} have an end on no supply shape, "
                            f"first ({network.x[a[where]]:g}, {network.y[a[where]]:g})-"
                            f"({network.x[b[where]]:g}, {network.y[b[where]]:g})")
        size = np.where(held > 0, held, np.minimum(start_end, finish_end))
        spanning += int((held <= 0).sum())
        length = np.abs(x1 - x0) + np.abs(y1 - y0)
        length[length < EPSILON_UM] = 0.0
        diagonal += int(((np.abs(x1 - x0) >= EPSILON_UM) & (np.abs(y1 - y0) >= EPSILON_UM)).sum())
        resistance[segments] = ohms[layer] * length / size
        width[segments] = np.where(length > 0, size, np.nan)
    return resistance, width, diagonal, spanning


def via_resistance(network, net, vias, ohms, order, kinds, resistance):
    """Via array of every via segment, as check_em.py matches it."""
    a, b = network.first, network.second
    segments = np.nonzero(network.layer[a] != network.layer[b])[0]
    indexes = {}
    arrays = {}
    reached = 0
    for segment in segments:
        lower, upper = network.layers[network.layer[a[segment]]], network.layers[network.layer[b[segment]]]
        cut = cut_between(order, kinds, lower, upper)
        if cut not in indexes:
            indexes[cut] = Index([box[:4] for box in vias.get((net, cut), [])])
        index = indexes[cut]
        ends = ((network.x_read[a[segment]], network.y_read[a[segment]]),
                (network.x_read[b[segment]], network.y_read[b[segment]]))
        held = [entry for point in ends for entry in index.holding(point)]
        if not held:
            middle = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
            held = index.near(middle, VIA_REACH_UM)
            reached += bool(held)
        if not held:
            raise CannotRun(f"the {cut} segment of {net} at ({ends[0][0]:g}, {ends[0][1]:g}) "
                            f"meets no via of the database")
        number, _ = min(held, key=lambda entry: (entry[1][2] - entry[1][0]) * (entry[1][3] - entry[1][1]))
        arrays[segment] = (cut, number)
    # An array split over several segments shares its cuts evenly between them.
    shares = defaultdict(int)
    for key in arrays.values():
        shares[key] += 1
    for segment, (cut, number) in arrays.items():
        if cut not in ohms:
            raise CannotRun(f"sign-off gives {cut} no cut resistance")
        cuts = vias[(net, cut)][number][4]
        resistance[segment] = ohms[cut] * shares[(cut, number)] / cuts
    return arrays, reached


# ============================================================================
# Sources and sinks
# ============================================================================
def source_nodes(network, sources, dbu):
    fixed = np.zeros(len(network.x), dtype=bool)
    for layer, box in sources:
        x0, y0, x1, y1 = (value / dbu for value in box)
        if layer not in network.layers:
            raise CannotRun(f"the source box on {layer} has no node of the network")
        on = ((network.layer == network.layers.index(layer)) &
              (network.x_read >= x0 - EPSILON_UM) & (network.x_read <= x1 + EPSILON_UM) &
              (network.y_read >= y0 - EPSILON_UM) & (network.y_read <= y1 + EPSILON_UM))
        if not on.any():
            raise CannotRun(f"the source box {layer} ({x0:g}, {y0:g}, {x1:g}, {y1:g}) holds no node of the network")
        fixed |= on
    return fixed


def sink_currents(network, net, volts, power, pin_shapes, kinds, wires):
    """Current drawn at every node, spread evenly over the nodes inside each instance's pins."""
    # Pad cells are left out, as sign-off leaves them out, because their Liberty power is
    # drawn mostly from the IO supply. A negative power counts as zero, as in sign-off.
    loads = {name: max(watts, 0.0) for name, watts in power.items()
             if watts != 0.0 and not kinds.get(name, "").startswith("PAD")}
    number = {name: position for position, name in enumerate(loads)}
    pairs_node, pairs_load = [], []
    for layer, shapes in pin_shapes.get(net, {}).items():
        if layer not in network.layers:
            continue
        owners = np.array([number.get(shape[4], -1) for shape in shapes])
        boxes = np.array([shape[:4] for shape in shapes], dtype=float)
        keep = owners >= 0
        if not keep.any():
            continue
        nodes = np.nonzero(network.layer == network.layers.index(layer))[0]
        point, box = inside_pairs(boxes[keep], network.x_read[nodes], network.y_read[nodes])
        pairs_node.append(nodes[point])
        pairs_load.append(owners[keep][box])
    node = np.concatenate(pairs_node) if pairs_node else np.zeros(0, dtype=np.int64)
    load = np.concatenate(pairs_load) if pairs_load else np.zeros(0, dtype=np.int64)
    unique = np.unique(load * len(network.x) + node)
    load, node = unique // len(network.x), unique % len(network.x)
    share = np.bincount(load, minlength=len(loads))
    names = list(loads)
    amperes = np.array([loads[name] for name in names]) / volts
    sink = np.bincount(node, weights=amperes[load] / share[load], minlength=len(network.x)).astype(float)

    # A small cell can sit between two nodes of its rail, or beyond the last node at a rail end.
    # It then draws from the two ends of the segment that crosses its pin, split by distance,
    # which is exact for the rest of the network, or else from the nearest node of its rail.
    crossed = {names[position]: position for position in np.nonzero(share == 0)[0]}
    pins_of = defaultdict(list)
    for layer, shapes in pin_shapes.get(net, {}).items():
        for shape in shapes:
            if shape[4] in crossed:
                pins_of[shape[4]].append((layer, shape[:4]))
    missing = [name for name, position in crossed.items()
               if not cross_attach(network, net, pins_of[name], amperes[position], wires, sink)]
    if missing:
        raise CannotRun(f"{len(missing)} instances with power have no pin on the network of {net}, "
                        f"first {', '.join(missing[:5])}")
    return sink, len(loads), float(sum(loads.values())), int(share.sum()), len(crossed)


def cross_attach(network, net, pins, amperes, wires, sink):
    a, b = network.first, network.second
    best = None
    for layer, box in pins:
        if layer not in network.layers:
            continue
        number = network.layers.index(layer)
        segments = np.nonzero((network.layer[a] == number) & (network.layer[b] == number))[0]
        x0, y0 = network.x[a[segments]], network.y[a[segments]]
        x1, y1 = network.x[b[segments]], network.y[b[segments]]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        crossing = ((np.minimum(x0, x1) <= box[2] + EPSILON_UM) & (np.maximum(x0, x1) >= box[0] - EPSILON_UM) &
                    (np.minimum(y0, y1) <= box[3] + EPSILON_UM) & (np.maximum(y0, y1) >= box[1] - EPSILON_UM))
        for segment in np.nonzero(crossing)[0]:
            dx, dy = x1[segment] - x0[segment], y1[segment] - y0[segment]
            if dx == 0 and dy == 0:
                continue
            along = ((centre[0] - x0[segment]) * dx + (centre[1] - y0[segment]) * dy) / (dx * dx + dy * dy)
            along = min(max(along, 0.0), 1.0)
            distance = np.hypot(x0[segment] + along * dx - centre[0], y0[segment] + along * dy - centre[1])
            if best is None or distance < best[0]:
                best = (distance, segments[segment], along)
    if best is not None:
        _, segment, along = best
        sink[a[segment]] += amperes * (1 - along)
        sink[b[segment]] += amperes * along
        return True

    # Rail end: the nearest node on a supply wire that the pin overlaps
    for layer, box in pins:
        if layer not in network.layers:
            continue
        nodes = np.nonzero(network.layer == network.layers.index(layer))[0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for rail in wires.get((net, layer), []):
            if rail[0] > box[2] or rail[2] < box[0] or rail[1] > box[3] or rail[3] < box[1]:
                continue
            on = nodes[(network.x[nodes] >= rail[0] - EPSILON_UM) & (network.x[nodes] <= rail[2] + EPSILON_UM) &
                       (network.y[nodes] >= rail[1] - EPSILON_UM) & (network.y[nodes] <= rail[3] + EPSILON_UM)]
            for node in on:
                distance = abs(network.x[node] - centre[0]) + abs(network.y[node] - centre[1])
                if best is None or distance < best[0]:
                    best = (distance, node)
    if best is None:
        return False
    sink[best[1]] += amperes
    return True


# ============================================================================
# Solve
# ============================================================================
def reduce_network(count, first, second, conductance, fixed, sink):
    """Series and leaf nodes eliminated, with their records for back-substitution."""
    adjacent = [dict() for _ in range(count)]
    for i, j, g in zip(first.tolist(), second.tolist(), conductance.tolist()):
        adjacent[i][j] = adjacent[i].get(j, 0.0) + g
        adjacent[j][i] = adjacent[j].get(i, 0.0) + g
    injection = sink.tolist()
    is_fixed = fixed.tolist()
    removed = [False] * count
    records = []
    queue = [node for node in range(count) if not is_fixed[node] and len(adjacent[node]) <= 2]
    while queue:
        node = queue.pop()
        neighbours = adjacent[node]
        if removed[node] or is_fixed[node] or len(neighbours) > 2:
            continue
        if not neighbours:
            raise CannotRun("a node of the network has no resistor left after reduction")
        total = sum(neighbours.values())
        amperes = injection[node]
        records.append((node, tuple(neighbours.items()), total, amperes))
        for other in neighbours:
            del adjacent[other][node]
        if len(neighbours) == 2:
            (one, g_one), (two, g_two) = neighbours.items()
            bridge = g_one * g_two / total
            adjacent[one][two] = adjacent[one].get(two, 0.0) + bridge
            adjacent[two][one] = adjacent[two].get(one, 0.0) + bridge
        for other, g in neighbours.items():
            injection[other] += amperes * g / total
            if not is_fixed[other] and len(adjacent[other]) <= 2:
                queue.append(other)
        adjacent[node] = {}
        removed[node] = True
    return adjacent, injection, removed, records


def conjugate_gradient(diagonal, rows, columns, values, rhs):
    """Jacobi-preconditioned CG on the reduced network, to TOLERANCE or failure."""
    size = len(rhs)

    def product(vector):
        return diagonal * vector - np.bincount(rows, weights=values * vector[columns], minlength=size)

    norm = np.linalg.norm(rhs)
    solution = np.zeros(size)
    if norm == 0:
        return solution, 0, 0.0
    inverse = 1.0 / diagonal
    residual = rhs.copy()
    change = inverse * residual
    direction = change.copy()
    rho = residual @ change
    for iteration in range(1, MAX_ITERATIONS + 1):
        image = product(direction)
        alpha = rho / (direction @ image)
        solution += alpha * direction
        residual -= alpha * image
        if iteration % 50 == 0:
            residual = rhs - product(solution)
        if np.linalg.norm(residual) <= TOLERANCE * norm:
            true_residual = np.linalg.norm(rhs - product(solution)) / norm
            if true_residual <= TOLERANCE:
                return solution, iteration, true_residual
            residual = rhs - product(solution)
        change = inverse * residual
        rho_next = residual @ change
        direction = change + (rho_next / rho) * direction
        rho = rho_next
    raise CannotRun(f"the solve reached no relative residual of {TOLERANCE:g} in {MAX_ITERATIONS} iterations")


def solve(count, first, second, resistance, fixed, sink):
    """Drop from the supply at every node, in volts."""
    adjacent, injection, removed, records = reduce_network(count, first, second, 1.0 / resistance, fixed, sink)

    # Reduced system on the nodes left
    left = [node for node in range(count) if not removed[node] and not fixed[node]]
    position = np.full(count, -1)
    position[left] = np.arange(len(left))
    diagonal = np.zeros(len(left))
    rows, columns, values = [], [], []
    for row, node in enumerate(left):
        for other, g in adjacent[node].items():
            diagonal[row] += g
            if position[other] >= 0:
                rows.append(row)
                columns.append(position[other])
                values.append(g)
    if len(left) and (diagonal <= 0).any():
        raise CannotRun("a node of the reduced network has no conductance")
    rhs = np.array([injection[node] for node in left])
    reduced, iterations, relative = conjugate_gradient(diagonal, np.array(rows, dtype=np.int64),
                                                       np.array(columns, dtype=np.int64),
                                                       np.array(values), rhs)

    # Back-substitution
    drop = np.zeros(count)
    drop[left] = reduced
    for node, neighbours, total, amperes in reversed(records):
        drop[node] = (sum(g * drop[other] for other, g in neighbours) + amperes) / total
    return drop, len(left), iterations, relative


def components(count, first, second):
    """Connected-component number of every node."""
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for i, j in zip(first.tolist(), second.tolist()):
        ri, rj = root(i), root(j)
        if ri != rj:
            parent[max(ri, rj)] = min(ri, rj)
    roots = np.array([root(node) for node in range(count)], dtype=np.int64)
    return np.unique(roots, return_inverse=True)[1]


# ============================================================================
# Densities
# ============================================================================
def judge(network, net, current, width, arrays, vias, limits):
    """Worst density per layer: {layer: (share of the DC limit at POWER_SCALE, width or cuts, unit, where)}."""
    worst = {}
    a, b = network.first, network.second
    x, y = network.x_read, network.y_read
    wires = np.nonzero(~np.isnan(width))[0]
    for number, layer in enumerate(network.layers):
        on = wires[network.layer[a[wires]] == number]
        if not len(on):
            continue
        ratio = POWER_SCALE * np.abs(current[on]) * 1e3 / width[on] / limits[layer]
        top = on[int(np.argmax(ratio))]
        worst[layer] = (float(ratio.max()), float(width[top]), "mA/um",
                        f"({x[a[top]]:g}, {y[a[top]]:g})-({x[b[top]]:g}, {y[b[top]]:g})")
    array_current = defaultdict(float)
    for segment, key in arrays.items():
        array_current[key] += abs(current[segment])
    for (cut, number), amperes in array_current.items():
        x0, y0, x1, y1, cuts = vias[(net, cut)][number]
        if cut not in limits:
            raise CannotRun(f"the technology LEF gives {cut} no DC limit")
        ratio = POWER_SCALE * amperes * 1e3 / cuts / limits[cut]
        if ratio > worst.get(cut, (-1.0,))[0]:
            worst[cut] = (ratio, cuts, "mA/cut", f"({(x0 + x1) / 2:g}, {(y0 + y1) / 2:g})")
    return worst


def place(size, unit, where):
    return f"{size:g} um wide, {where}" if unit == "mA/um" else f"{size} cuts, {where}"


# ============================================================================
# Per net
# ============================================================================
def solve_net(folder, net, shapes, instance_pins, power, order, kinds, limits):
    began = time.time()
    volts, ohms, sources, watts = read_settings(os.path.join(folder, f"{net}.tcl"))
    signoff_drop = read_signoff_drop(os.path.join(folder, f"{net}.log"))
    wires, pins, vias = shapes
    dbu, pin_shapes, masters = instance_pins

    # Powers against sign-off's
    disagree = [name for name, value in watts.items()
                if name not in power or abs(max(power[name], 0.0) - value) > 1e-9 * abs(value) + 1e-18]
    if disagree:
        raise CannotRun(f"{len(disagree)} instance powers of {net}.tcl differ from the power table, "
                        f"first {', '.join(disagree[:5])}")
    pads = [name for name, value in power.items() if value != 0.0 and masters.get(name, "").startswith("PAD")]
    others = [name for name, value in power.items() if value > 0.0 and name not in watts and name not in pads]

    # Network and resistances
    network = read_network(os.path.join(folder, f"{net}.current.csv"))
    diagonal_read = int(((network.x_read[network.first] != network.x_read[network.second]) &
                         (network.y_read[network.first] != network.y_read[network.second]) &
                         (network.layer[network.first] == network.layer[network.second])).sum())
    moved = move_stub_nodes(network, net, wires, pin_shapes, masters)
    resistance, width, diagonal, spanning = wire_resistance(network, net, wires, pins, ohms, limits)
    arrays, reached = via_resistance(network, net, vias, ohms, order, kinds, resistance)
    if np.isnan(resistance).any():
        raise CannotRun(f"{int(np.isnan(resistance).sum())} segments of {net} got no resistance")
    count, segments = len(network.x), len(network.first)

    # Sources and sinks
    fixed = source_nodes(network, sources, dbu)
    sink, loads, load_watts, pin_nodes, between = sink_currents(network, net, volts, power, pin_shapes,
                                                                masters, wires)
    drawn = float(sink.sum())
    if drawn <= 0:
        raise CannotRun(f"no current is drawn from {net}")

    # Zero-length segments join their ends into one node.
    short = resistance == 0
    group = components(count, network.first[short], network.second[short])
    groups = int(group.max()) + 1
    first, second = group[network.first], group[network.second]
    solved = ~short & (first != second)
    group_fixed = np.zeros(groups, dtype=bool)
    group_fixed[group[fixed]] = True
    group_sink = np.bincount(group, weights=sink, minlength=groups)

    # Islands without a source carry no current, so they are held at zero drop.
    island = components(groups, first[solved], second[solved])
    reached_source = np.isin(island, island[group_fixed])
    if (group_sink[~reached_source] > 0).any():
        raise CannotRun(f"{int((group_sink[~reached_source] > 0).sum())} loaded nodes of {net} reach no source box")
    held = group_fixed | ~reached_source
    drop, reduced, iterations, relative = solve(groups, first[solved], second[solved], resistance[solved],
                                                held, group_sink)

    # Kirchhoff and balance
    current = np.where(short, np.nan, 0.0)
    current[solved] = (drop[first[solved]] - drop[second[solved]]) / resistance[solved]
    outflow = (np.bincount(first[solved], weights=current[solved], minlength=groups) -
               np.bincount(second[solved], weights=current[solved], minlength=groups))
    error = float(np.abs(np.where(held, 0.0, outflow - group_sink)).max())
    supplied = float(-outflow[group_fixed].sum()) + float(group_sink[group_fixed].sum())
    imbalance = abs(supplied - drawn) / drawn
    worst = judge(network, net, current, width, arrays, vias, limits)
    node_drop = drop[group]
    where = int(np.argmax(node_drop))

    # Figures
    pad_watts = sum(max(power[name], 0.0) for name in pads)
    print(f"      {net}: {segments} resistors on {count} nodes, {int(fixed.sum())} source nodes in "
          f"{len(sources)} boxes, {reached} via segments matched by reach")
    print(f"      {net}: {diagonal_read} diagonal segments as read, {diagonal} after {moved} pin stub nodes "
          f"were moved onto their rails, {int(short.sum())} of zero length joined, {spanning} spanning two shapes")
    print(f"      {net}: {loads} instances draw {load_watts * 1e3:.3f} mW at {volts:g} V ({drawn * 1e3:.3f} mA) "
          f"at {pin_nodes} pin nodes, {between} of them from between two nodes, sign-off's load "
          f"{sum(watts.values()) * 1e3:.3f} mW")
    print(f"      {net}: {len(pads)} pad cells left out ({pad_watts * 1e3:.3f} mW), {len(others)} cells "
          f"loaded that sign-off's list leaves out ({sum(power[name] for name in others) * 1e6:.3f} uW)")
    print(f"      {net}: {reduced} nodes after series reduction, {iterations} iterations to a relative "
          f"residual of {relative:.1e}")
    print(f"      {net}: Kirchhoff worst node error {error:.1e} A, sources {supplied * 1e3:.4f} mA, "
          f"sinks {drawn * 1e3:.4f} mA, {100 * imbalance:.5f}% apart")
    print(f"      {net}: worst drop {node_drop[where] * 1e3:.3f} mV ({100 * node_drop[where] / volts:.2f}%) at "
          f"{network.layers[network.layer[where]]} ({network.x_read[where]:g}, {network.y_read[where]:g}), "
          f"sign-off {signoff_drop * 1e3:.3f} mV, both at 1 x power")
    print(f"      {net:<4} {'layer':<10} {'density':>8}   where")
    layers = sorted(worst, key=lambda name: order.index(name) if name in order else len(order))
    for layer in layers:
        ratio, size, unit, location = worst[layer]
        print(f"      {net:<4} {layer:<10} {100 * ratio:7.1f}%   {place(size, unit, location)}")
    print(f"      {net}: solved in {time.time() - began:.0f} s")

    if imbalance > BALANCE:
        raise CannotRun(f"the sources of {net} give {supplied * 1e3:.4f} mA for {drawn * 1e3:.4f} mA drawn")
    if error > KIRCHHOFF * drawn:
        raise CannotRun(f"Kirchhoff's current law fails by {error:.1e} A at a node of {net}")
    if not worst:
        raise CannotRun(f"no segment of {net} was judged")
    return SimpleNamespace(net=net, worst=worst, layers=layers, segments=segments, reduced=reduced,
                           iterations=iterations, error=error, supplied=supplied, drawn=drawn, volts=volts,
                           drop=float(node_drop[where]), signoff_drop=signoff_drop,
                           drop_where=f"{network.layers[network.layer[where]]} "
                                      f"({network.x_read[where]:g}, {network.y_read[where]:g})")


# ============================================================================
# Results table
# ============================================================================
TABLE_COLUMNS = ["net", "layer", "share", "density", "limit", "unit", "width_or_cuts", "where",
                 "layers", "segments", "nodes", "iterations", "kirchhoff_a", "source_ma", "sink_ma",
                 "volts", "drop_mv", "drop_where", "signoff_drop_mv"]


def write_table(path, results, limits):
    """Worst density of every net and layer, with the net's solve figures on each row."""
    lines = ["\t".join(TABLE_COLUMNS)]
    for result in results:
        for layer in result.layers:
            ratio, size, unit, where = result.worst[layer]
            lines.append("\t".join([
                result.net, layer, f"{ratio:.6f}", f"{ratio * limits[layer]:.6g}", f"{limits[layer]:g}", unit,
                f"{size:g}", where, str(len(result.layers)), str(result.segments), str(result.reduced),
                str(result.iterations), f"{result.error:.3e}", f"{result.supplied * 1e3:.6f}",
                f"{result.drawn * 1e3:.6f}", f"{result.volts:g}", f"{result.drop * 1e3:.4f}", result.drop_where,
                f"{result.signoff_drop * 1e3:.4f}"]))
    partial = path + ".partial"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, path)


# ============================================================================
# Verdict
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Own solve of the supply network for current density")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv, NET.tcl, NET.log")
    parser.add_argument("--odb", required=True, help="the routed database that sign-off analysed")
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv with total_w per instance")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", required=True, help="supply nets to solve")
    parser.add_argument("--table", help="TSV of the worst density per net and layer, for the EM report")
    args = parser.parse_args()

    try:
        # A table left by an earlier run is removed first, so a solve that
        # cannot finish leaves none for the report to read.
        if args.table and os.path.exists(args.table):
            os.remove(args.table)
        for path in (args.ir, args.odb, args.power, args.lef):
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        for net in args.nets:
            for suffix in ("current.csv", "tcl", "log"):
                if not os.path.exists(os.path.join(args.ir, f"{net}.{suffix}")):
                    raise CannotRun(f"{args.ir} holds no {net}.{suffix}")
        order, kinds, limits = check_em.read_limits(args.lef)
        shapes = check_em.read_shapes(args.odb)
        instance_pins = read_instance_pins(args.odb)
        power = read_power(args.power)
        results = [solve_net(args.ir, net, shapes, instance_pins, power, order, kinds, limits) for net in args.nets]
        if args.table:
            write_table(args.table, results, limits)
        worst = max(ratio for result in results for ratio, _, _, _ in result.worst.values())
    except (CannotRun, OSError) as error:
        print(f"FAIL  supply EM (own solve): cannot run: {error}")
        return 1
    except Exception as error:
        print(f"FAIL  supply EM (own solve): cannot run: {type(error).__name__}: {error}")
        return 1

    summary = (f"worst current density at {POWER_SCALE} x power is {100 * worst:.1f}% of the DC limit "
               f"(limit {100 * LIMIT_SHARE:.0f}%)")
    if worst > LIMIT_SHARE:
        print(f"FAIL  supply EM (own solve): {summary}")
        return 1
    print(f"PASS  supply EM (own solve): {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
