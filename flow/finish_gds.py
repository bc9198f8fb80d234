# ============================================================================
# finish_gds.py
# Seal ring and fill in the streamed chip GDS
# ============================================================================
"""Usage: finish_gds.py --input 6_1_merged.gds --seal sealring.gds
                        --work DIR --output 6_final.gds [--top ldg_chip]"""

import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

# Fill keeps 5 um from the seal ring (Seal.b asks 4.9 um of Activ) and 1.5 um
# from every cell outline (the widest device fill spacing, AFil.i).
SEAL_MARGIN_UM = 5.0
DEVICE_MARGIN_UM = 1.5
EDGE_SEAL_BOUNDARY = (39, 4)

# Activ and GatPoly fill tile (um). GatPoly fill crosses Activ fill, as in the
# kit's own fill generator, because the global GatPoly minimum of 15% cannot
# be met beside it in the area that the pads and rows leave free. The bar
# overhangs the square by 0.3 um (GFil.j asks 0.18).
DEVICE_PITCH = (5.8, 5.8)
ACTIV_BOX = (0.3, 0.0, 4.7, 4.8)
GATPOLY_BOX = (0.0, 0.4, 5.0, 4.4)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

# Layers that stand in the way of device fill, whatever their datatype
DEVICE_LAYERS = {1, 5, 6, 7, 14, 26, 28, 31, 32, 46}

# Metal layers of the kit's filler, with its fill and no-fill datatypes
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
FILL = 22
NO_FILL = 23

# Macros and pad cells are the only cells with a side over 50 um.
HARD_CELL_SIDE_UM = 50.0
SRAM_MARKER = (25, 0)

KIT_FILLER = "libs.tech/klayout/tech/scripts/filler.py"
FILLER_TIMEOUT_S = 3600


START = time.time()


class CannotRun(Exception):
    pass


def log(message):
    print(f"finish_gds: {message}", flush=True)


def um(value):
    return int(round(value * 1000))


# ============================================================================
# Layout pieces
# ============================================================================
def layer(layout, number, datatype):
    return layout.layer(db.LayerInfo(number, datatype))


def fill_cell_of(layout, top):
    """The cell that holds the flow's own fill, placed once in the top cell."""
    found = [inst for inst in top.each_inst() if inst.cell.name == f"{top.name}_DEF_FILL"]
    if len(found) > 1:
        raise CannotRun(f"{len(found)} instances of {top.name}_DEF_FILL")
    return found[0] if found else None


def merge_seal(layout, top, seal_path):
    """Copy the seal ring flat into the top cell; return its merged outline."""
    seal = db.Layout()
    seal.read(seal_path)
    if len(seal.top_cells()) != 1:
        raise CannotRun(f"{seal_path} has {len(seal.top_cells())} top cells")
    seal_top = seal.top_cell()
    if seal.dbu != layout.dbu:
        raise CannotRun(f"{seal_path} has a database unit of {seal.dbu}, the chip {layout.dbu}")
    outline = db.Region()
    copied = 0
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        shapes = db.Region(seal_top.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        top.shapes(layer(layout, info.layer, info.datatype)).insert(shapes)
        copied += shapes.count()
        if (info.layer, info.datatype) != EDGE_SEAL_BOUNDARY:
            outline += shapes
    if copied == 0:
        raise CannotRun(f"{seal_path} holds no shapes")
    return outline.merged()


def inner_area(die, outline):
    """The area that the seal ring encloses."""
    centre = die.center()
    inside = (db.Region(die) - outline).interacting(db.Region(db.Box(centre, centre).enlarged(1, 1)))
    if inside.count() != 1 or inside.bbox().left <= die.left or inside.bbox().right >= die.right:
        raise CannotRun("the seal ring does not enclose the core")
    return inside


def instance_boxes(top):
    boxes = db.Region()
    for inst in top.each_inst():
        boxes.insert(inst.bbox())
    return boxes.merged()


# ============================================================================
# Device fill
# ============================================================================
def grid(area, pitch, shapes):
    """Tiles of a fixed grid that lie wholly inside the area, one region per shape."""
    if area.is_empty():
        return [db.Region() for _ in shapes]
    box = area.bbox()
    step_x, step_y = um(pitch[0]), um(pitch[1])
    tile = db.Box(0, 0, max(um(s[2]) for s in shapes), max(um(s[3]) for s in shapes))
    anchors = db.Region()
    x0 = (box.left // step_x) * step_x
    y0 = (box.bottom // step_y) * step_y
    columns = (box.right - x0) // step_x + 1
    rows = (box.top - y0) // step_y + 1
    for row in range(rows):
        for column in range(columns):
            anchors.insert(tile.moved(x0 + column * step_x, y0 + row * step_y))
    kept = anchors.inside(area)
    placed = []
    for shape in shapes:
        region = db.Region()
        offset = db.Box(um(shape[0]), um(shape[1]), um(shape[2]), um(shape[3]))
        for anchor in kept.each():
            corner = anchor.bbox().p1
            region.insert(offset.moved(corner.x, corner.y))
        placed.append(region)
    return placed


# Device fill stays a grid of the flow's own, and the kit's filler runs with
# no_activ, because its Activ and GatPoly step is far slower than its metal
# steps on a die of this size.
def device_fill(layout, top, allowed, instances):
    blocked = instances.sized(um(DEVICE_MARGIN_UM))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in DEVICE_LAYERS and not top.shapes(index).is_empty():
            blocked += db.Region(top.shapes(index)).sized(um(DEVICE_MARGIN_UM))
    area = allowed - blocked
    activ, gatpoly = grid(area, DEVICE_PITCH, [ACTIV_BOX, GATPOLY_BOX])
    top.shapes(layer(layout, *ACTIV_FILL)).insert(activ)
    top.shapes(layer(layout, *GATPOLY_FILL)).insert(gatpoly)
    log(f"Activ and GatPoly fill {activ.count()} tiles ({time.time() - START:.0f} s)")


# ============================================================================
# Metal fill
# ============================================================================
def memory_keepout(layout, top):
    """No-fill marks over the memories, on the metals that each draws.

    The kit's rules allow fill in a macro's own gaps, but fill inside the
    array would load lines that the macro's timing models leave out, so
    Metal1 to Metal4 of every memory stay as delivered. The kit's pad cells
    take the kit's fill, because the global Metal2 minimum is not met
    without it.
    """
    marker = layout.find_layer(*SRAM_MARKER)
    if marker is None:
        raise CannotRun(f"no cell draws the memory layer {SRAM_MARKER}")
    drawn = {}
    marks = {name: db.Region() for name in METAL_LAYERS}
    memories = 0
    for inst in top.each_inst():
        cell = inst.cell
        if cell.cell_index() not in drawn:
            if cell.begin_shapes_rec(marker).at_end():
                drawn[cell.cell_index()] = []
            else:
                drawn[cell.cell_index()] = [
                    name for name, number in METAL_LAYERS.items()
                    if (index := layout.find_layer(number, DRAWING)) is not None
                    and not cell.begin_shapes_rec(index).at_end()]
        if drawn[cell.cell_index()]:
            memories += 1
        for name in drawn[cell.cell_index()]:
            marks[name].insert(inst.bbox())
    if memories == 0:
        raise CannotRun(f"no instance draws the memory layer {SRAM_MARKER}")
    for name, region in marks.items():
        top.shapes(layer(layout, METAL_LAYERS[name], NO_FILL)).insert(region.merged())
    log(f"no-fill marks over {memories} memories")


# The kit's TopMetal filler keeps no distance to fill that is already drawn,
# so the flow's own TopMetal fill is marked no-fill 3.05 um wide around it
# (TM1Fil.b asks 3.0, and the kit's filler steps by 3.05 for the same reason).
TOP_METAL_FILL_SPACE_UM = 3.05


def top_metal_keepout(layout, top):
    """No-fill marks around the flow's own TopMetal1 and TopMetal2 fill."""
    for name in ("TopMetal1", "TopMetal2"):
        index = layout.find_layer(METAL_LAYERS[name], FILL)
        if index is None:
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        if fill.is_empty():
            continue
        marks = fill.sized(um(TOP_METAL_FILL_SPACE_UM), 5).merged()
        top.shapes(layer(layout, METAL_LAYERS[name], NO_FILL)).insert(marks)
        log(f"no-fill marks around {fill.count()} {name} fill shapes of the flow")


def no_fill_shapes(layout, top):
    """Every top-level no-fill shape, by metal layer."""
    found = {}
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, NO_FILL)
        found[name] = db.Region(top.shapes(index)) if index is not None else db.Region()
    return found


def kit_metal_fill(work, prefill, filled):
    """Metal1 to TopMetal2 fill by the kit's own filler, inside the seal ring."""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CannotRun("PDK_ROOT is not set")
    script = os.path.join(pdk_root, "ihp-sg13g2", KIT_FILLER)
    if not os.path.isfile(script):
        raise CannotRun(f"cannot read the kit's filler {script}")
    environment = dict(os.environ, PDK="ihp-sg13g2",
                       KLAYOUT_PATH=os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"output_file={filled}", "-rd", "no_activ", prefill]
    log_path = os.path.join(work, "filler.log")
    if os.path.exists(filled):
        os.remove(filled)
    with open(log_path, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=FILLER_TIMEOUT_S, check=False)
    with open(log_path) as stream:
        text = stream.read()
    if result.returncode != 0 or not os.path.isfile(filled):
        raise CannotRun(f"the kit's filler returned {result.returncode} without {filled} (see {log_path})")
    for step in ("Start filling Metal", "Start filling TopMetal"):
        if step not in text:
            raise CannotRun(f"the kit's filler log {log_path} lacks '{step}'")
    log(f"kit filler done ({time.time() - START:.0f} s)")


def count_fill(layout, top):
    counts = {}
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, FILL)
        counts[name] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
    return counts


# ============================================================================
# Gap fill
# ============================================================================
# Metal2 to Metal5 fill in the gaps that the kit's filler leaves among the
# core's routes. Its small squares stand 1.5 um apart on one grid for the whole
# chip, which left the core windows of Metal2 under 25% (M2Fil.h), so these
# keep 0.43 um to metal and fill (MFil.b and MFil.c ask 0.42) and are aligned
# to each gap on its own. Bars along the routing direction go first, then
# squares. At 0.45 um the Metal2 window from (1200, 400) to (2000, 1200) ended
# just under 25%.
GAP_FILL_LAYERS = {"Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical", "Metal5": "horizontal"}
GAP_FILL_WIDTH_UM = 1.0
GAP_FILL_LENGTH_UM = 4.0
GAP_FILL_SPACE_UM = 0.43


def place_fill(layout, top, area, name, number, width, height, remaining=None):
    cell = layout.create_cell(name)
    cell.shapes(layer(layout, number, FILL)).insert(db.Box(0, 0, width, height))
    space = um(GAP_FILL_SPACE_UM)
    before = top.child_instances()
    top.fill_region(area, cell.cell_index(), db.Box(0, 0, width, height),
                    db.Vector(width + space, 0), db.Vector(0, height + space), None,
                    remaining, db.Vector(space, space), None)
    return cell.cell_index(), top.child_instances() - before


# Each gap polygon takes a grid of its own, so two neighbouring polygons can
# leave their tiles closer than MFil.b. Such tiles are deleted afterwards,
# the smaller first, and the check repeats until the layer is clean.
FILL_SPACE_UM = 0.42
SPACING_PASSES = 3


def array_elements(layout, inst):
    """Every element of an instance array, as index pair and box."""
    array = inst.cell_inst
    box = layout.cell(inst.cell_index).bbox().transformed(array.trans)
    if not array.is_regular_array():
        return [((0, 0), box)]
    return [((i, j), box.moved(array.a * i + array.b * j))
            for i in range(array.na) for j in range(array.nb)]


def clear_fill_spacing(layout, top, number, cells):
    index = layout.find_layer(number, FILL)
    removed = 0
    for _ in range(SPACING_PASSES):
        pairs = db.Region(top.begin_shapes_rec(index)).space_check(um(FILL_SPACE_UM))
        if pairs.is_empty():
            return removed

        # Tiles to delete, collected first because every edit rebuilds the
        # instance tree that the search below needs
        doomed = {}
        deleted = []
        for pair in pairs.each():
            box = pair.bbox()
            if any(done.touches(box) for done in deleted):
                continue
            tiles = [(element_box.area(), element_box, inst, element)
                     for inst in top.each_touching_inst(box) if inst.cell_index in cells
                     for element, element_box in array_elements(layout, inst) if element_box.touches(box)]
            if not tiles:
                continue
            _, element_box, inst, element = min(tiles, key=lambda tile: tile[0])
            deleted.append(element_box)
            doomed.setdefault(inst.to_s(), (inst, set()))[1].add(element)

        for inst, elements in doomed.values():
            array = inst.cell_inst
            kept = [(i, j) for i in range(max(array.na, 1)) for j in range(max(array.nb, 1))
                    if (i, j) not in elements]
            cell_index = inst.cell_index
            top.erase(inst)
            for i, j in kept:
                shift = db.Trans(array.a * i + array.b * j) if array.is_regular_array() else db.Trans()
                top.insert(db.CellInstArray(cell_index, shift * array.trans))
            removed += len(elements)

    pairs = db.Region(top.begin_shapes_rec(index)).space_check(um(FILL_SPACE_UM))
    if not pairs.is_empty():
        raise CannotRun(f"{pairs.count()} fill spaces under {FILL_SPACE_UM} um remain on layer {number}, "
                        f"for example at {pairs.bbox().to_dtype(layout.dbu)}")
    return removed


def gap_fill(layout, top, allowed):
    keepout = db.Region()
    for inst in top.each_inst():
        box = inst.bbox()
        if max(box.width(), box.height()) > um(HARD_CELL_SIDE_UM):
            keepout.insert(box)
    area_allowed = allowed - keepout.merged().sized(um(GAP_FILL_SPACE_UM))
    width, length = um(GAP_FILL_WIDTH_UM), um(GAP_FILL_LENGTH_UM)
    for name, direction in GAP_FILL_LAYERS.items():
        number = METAL_LAYERS[name]
        existing = db.Region()
        for datatype in (DRAWING, FILL):
            index = layout.find_layer(number, datatype)
            if index is not None:
                existing += db.Region(top.begin_shapes_rec(index))
        area = area_allowed - existing.sized(um(GAP_FILL_SPACE_UM))
        bar = (width, length) if direction == "vertical" else (length, width)
        remaining = db.Region()
        bar_cell, bars = place_fill(layout, top, area, f"ldg_gap_bar_{name}", number, *bar, remaining)
        square_cell, squares = place_fill(layout, top, remaining, f"ldg_gap_square_{name}", number, width, width)
        removed = clear_fill_spacing(layout, top, number, {bar_cell, square_cell})
        log(f"{name} gap fill {bars} bar and {squares} square arrays, {removed} tiles under "
            f"{FILL_SPACE_UM} um from other fill deleted ({time.time() - START:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Seal ring and fill in the chip GDS")
    parser.add_argument("--input", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="ldg_chip")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.top:
        raise CannotRun(f"{arguments.input} has top cells {[cell.name for cell in tops]}, not {arguments.top} alone")
    top = tops[0]
    log(f"read {arguments.input} in {time.time() - START:.0f} s")

    # Flow fill
    # The flow streams its metal fill as a cell of its own. It is flattened,
    # so that the kit's filler and the gap fill keep their distance to it.
    flow_fill = fill_cell_of(layout, top)
    if flow_fill is not None:
        fill_index = flow_fill.cell_index
        flow_fill.flatten()
        layout.delete_cell(fill_index)
        log("flow fill flattened")
    else:
        log("the GDS holds no fill of the flow")

    # Seal ring
    die = top.bbox()
    instances = instance_boxes(top)
    outline = merge_seal(layout, top, arguments.seal)
    if not outline.bbox().inside(die):
        raise CannotRun(f"the seal ring {outline.bbox().to_dtype(layout.dbu)} leaves the die {die.to_dtype(layout.dbu)}")
    clash = outline & instances
    if not clash.is_empty():
        raise CannotRun(f"the seal ring overlaps placed cells at {clash.bbox().to_dtype(layout.dbu)}")
    allowed = inner_area(die, outline).sized(-um(SEAL_MARGIN_UM))
    outside = instances - allowed
    if not outside.is_empty():
        raise CannotRun(f"cells reach within {SEAL_MARGIN_UM} um of the seal ring at {outside.bbox().to_dtype(layout.dbu)}")
    log(f"seal ring placed, {instances.count()} cell outlines kept out")

    # Device fill
    device_fill(layout, top, allowed, instances)

    # Metal fill
    os.makedirs(arguments.work, exist_ok=True)
    prefill = os.path.join(arguments.work, "prefill.gds")
    filled = os.path.join(arguments.work, "filled.gds")
    own_marks = no_fill_shapes(layout, top)
    memory_keepout(layout, top)
    top_metal_keepout(layout, top)
    layout.write(prefill)
    kit_metal_fill(arguments.work, prefill, filled)

    layout = db.Layout()
    layout.read(filled)
    top = layout.cell(arguments.top)
    if top is None or len(layout.top_cells()) != 1:
        raise CannotRun(f"{filled} lacks the single top cell {arguments.top}")
    # Temporary marks out, the input's own back
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, NO_FILL)
        if index is not None:
            top.shapes(index).clear()
            top.shapes(index).insert(own_marks[name])
    gap_fill(layout, top, allowed)
    counts = count_fill(layout, top)
    log("fill shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        raise CannotRun(f"the kit's filler placed no fill on {', '.join(empty)}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)
    log(f"wrote {arguments.output} in {time.time() - START:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CannotRun, OSError, RuntimeError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  finish GDS: {error}")
        sys.exit(1)
