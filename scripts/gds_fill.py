import argparse
import bisect
import multiprocessing
import sys
import time

import klayout.db as db

# distances from the seal ring (Seal.b) and, for Activ and GatPoly, from the bond pad openings (Pad.d1R)
SEAL_SPACE = 4.9
PAD_OPENING_SPACE = 11.2

# Sign-off allows no device layer over a cell, so Activ and GatPoly fill stay 1.2 um outside every
# cell outline. That also covers AFil.c, AFil.d, GFil.d and GFil.e, whose shapes all lie in cells.
CELL_SPACE = 1.2

# Front-end fill unit of 5 um: a 3.8 by 4 um Activ square under one 4.18 um GatPoly bar that
# overhangs it by 0.19 um on either side and runs the whole unit's height (GFil.j), so the bars of
# abutting units join into columns 0.82 um apart (GFil.c) and under 5 um wide (GFil.a). GatPoly
# comes mostly from the cells and the fill cells, and the room outside them carries it at 84%
# because the compact die's first GDS held 13.2% against the 15% of GFil.g with two 1.3 um bars.
FRONT_UNIT = 5.0
FRONT_ACTIV = [(0.6, 0.5, 4.4, 4.5)]
FRONT_GATPOLY = [(0.41, 0.0, 4.59, 5.0)]

# Metal tiles are 1 to 5 um (MFil.a1, MFil.a2), 0.42 um from drawn metal (MFil.c) and from each other
# (MFil.b). A pass is (width, height, space, origin), the origin an offset from the die's lower left
# corner, or None to let each free polygon take the origin that fits it best.
METAL_SPACE = 0.42

# Between the wires of the core the free strips are 1.35, 1.83 and 2.31 um wide (tracks at 0.48 um,
# less the wire and twice the spacing), and only tiles cut to those widths fill them.
STRIPS = (2.3, 1.8, 1.35, 1.0)


def strip_passes(vertical):
    passes = []
    for width in STRIPS:
        passes.append((width, 5.0, METAL_SPACE, None) if vertical else (5.0, width, METAL_SPACE, None))
    passes.append((1.0, 2.0, METAL_SPACE, None) if vertical else (2.0, 1.0, METAL_SPACE, None))
    passes.append((1.0, 1.0, METAL_SPACE, None))
    return passes


# Metal1 is free only between the rails, a 2.5 um band in each row, so its passes keep to the rows.
ROW_HEIGHT = 3.78
ROW_BAND = 0.69

METALS = {
    "Metal1": {"layer": 8, "sram": True, "passes": [
        (5.0, 5.0, 0.6, (0.0, 0.0)),
        (4.4, 2.4, 0.6, (0.0, ROW_BAND), ROW_HEIGHT),
        (1.0, 2.4, 0.6, (0.0, ROW_BAND), ROW_HEIGHT),
        (1.0, 2.4, 0.6, (0.8, ROW_BAND), ROW_HEIGHT),
    ]},
    "Metal2": {"layer": 10, "sram": True, "passes": [(5.0, 2.0, 0.6, (0.0, 0.0))] + strip_passes(True)},
    "Metal3": {"layer": 30, "sram": True, "passes": [(2.0, 5.0, 1.2, (0.0, 0.0))] + strip_passes(False)},
    "Metal4": {"layer": 50, "sram": True, "passes": [(5.0, 2.0, 1.2, (0.0, 0.0))] + strip_passes(True)},
    "Metal5": {"layer": 67, "sram": False, "passes": [(2.0, 5.0, 1.2, (0.0, 0.0))] + strip_passes(False)},
}

# TopMetal tiles are 5 by 10 um (TMnFil.a, a1), 3 um from drawn metal (TMnFil.c) and 3.05 um apart,
# because exactly 3 um (TMnFil.b) is known to give spurious markers.
TOP_SPACE = 3.0
TOP_FILL_SPACE = 3.05
TOP_METALS = {
    "TopMetal1": {"layer": 126, "passes": [(10.0, 5.0, TOP_FILL_SPACE, (0.0, 0.0))]},
    "TopMetal2": {"layer": 134, "passes": [(5.0, 10.0, TOP_FILL_SPACE, (0.0, 0.0))]},
}

# the deck's density limits: global low and high, window low and high (AFil.g to g3, GFil.g, M1.j and
# k, Mn.j and k, MFil.h and k, TM1.c and d, TM2.c and d)
WINDOW = 800.0
WINDOW_STEP = 400.0
LIMITS = {
    "Activ": (1, 0.35, 0.55, 0.25, 0.65),
    "GatPoly": (5, 0.15, None, None, None),
    "Metal1": (8, 0.35, 0.60, 0.25, 0.75),
    "Metal2": (10, 0.35, 0.60, 0.25, 0.75),
    "Metal3": (30, 0.35, 0.60, 0.25, 0.75),
    "Metal4": (50, 0.35, 0.60, 0.25, 0.75),
    "Metal5": (67, 0.35, 0.60, 0.25, 0.75),
    "TopMetal1": (126, 0.25, 0.70, None, None),
    "TopMetal2": (134, 0.25, 0.70, None, None),
}

PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
SRAM_CELLS = ("RM_IHPSG13",)
VIA_CELLS = ("VIA_", "via")

# Refill from a filled start: metal tiles are redone within this distance of changed drawn metal. Only the
# routing between Metal1 and Metal5 may differ from the start, because every other fill is kept as it is.
CHANGE_MARGIN = 5.0
VIA_LAYERS = (19, 29, 49, 66)

# the densities are measured one layer to a process
WORKERS = 4


def um(layout, value):
    return int(round(value / layout.dbu))


# hierarchical regions, since the cells repeat their shapes a hundred thousand times
STORE = db.DeepShapeStore()
STORE.threads = 4


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), STORE)


def flat(region):
    result = db.Region()
    result.insert(region)
    return result


def nearby(layout, top, layer, datatype, area):
    index = layout.find_layer(layer, datatype)
    if index is None or area.is_empty():
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, area, False))


def top_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def instance_boxes(top, kinds):
    region = db.Region()
    for instance in top.each_inst():
        if kinds(instance.cell.name):
            region.insert(instance.bbox())
    region.merge()
    return region


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), boxes in shapes.items():
        for box in boxes:
            cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    return cell


def fill_passes(layout, top, zone, layer, name, passes, origin):
    tiles = pass_tiles(layout, zone, name, passes, origin)
    if not tiles:
        return 0
    cell = layout.create_cell(f"fill_{name}")
    shapes = cell.shapes(layout.layer(layer, 22))
    for tile in tiles:
        shapes.insert(tile)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return len(tiles)


def pass_tiles(layout, zone, name, passes, origin):
    # Each pass places tiles where they fit whole, and leaves the rest of the zone, less the tiles grown
    # by the spacing, to the next one. Where a pass sets the origin per polygon, tiles of neighbouring
    # polygons can come closer than the spacing, so of two such tiles only the first is kept.
    placed = []
    for width, height, space, offset, *row_step in passes:
        box = db.Box(0, 0, um(layout, width), um(layout, height))
        step_y = row_step[0] if row_step else height + space
        start = None if offset is None else origin + db.Vector(um(layout, offset[0]), um(layout, offset[1]))
        scratch = layout.create_cell(f"fill_{name}_pass")
        tile_index = layout.create_cell(f"fill_{name}_tile").cell_index()
        scratch.fill_region(flat(zone), tile_index, box,
                            db.Vector(um(layout, width + space), 0), db.Vector(0, um(layout, step_y)), start,
                            None, db.Vector(0, 0), None)
        tiles = [box.transformed(trans) for instance in scratch.each_inst() for trans in instance.cell_inst.each_trans()]
        kept = spaced(tiles, um(layout, space))
        layout.delete_cell_rec(scratch.cell_index())
        if layout.is_valid_cell_index(tile_index):
            layout.delete_cell(tile_index)
        placed += kept
        zone = zone - db.Region(kept).sized(um(layout, space))
    return placed


def spaced(tiles, space):
    # Tiles go into buckets of 10 um, and each is checked against the kept tiles of the buckets it reaches.
    bucket = 10000
    kept, grid = [], {}
    for tile in sorted(tiles, key=lambda tile: (tile.bottom, tile.left)):
        low_x, low_y = (tile.left - space) // bucket, (tile.bottom - space) // bucket
        high_x, high_y = (tile.right + space) // bucket, (tile.top + space) // bucket
        near = tile.enlarged(space, space)
        if any(near.overlaps(other) for x in range(low_x, high_x + 1) for y in range(low_y, high_y + 1)
               for other in grid.get((x, y), ())):
            continue
        kept.append(tile)
        for x in range(tile.left // bucket, tile.right // bucket + 1):
            for y in range(tile.bottom // bucket, tile.top // bucket + 1):
                grid.setdefault((x, y), []).append(tile)
    return kept


def tile_count(top, cell):
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.size()
    return count


def metal_zone(layout, rule, inside, pads, srams, region):
    layer = rule["layer"]
    drawn = region(layer, 0) + region(layer, 2)
    zone = inside - pads.sized(um(layout, 1.0)) - drawn.sized(um(layout, METAL_SPACE))
    zone -= region(26, 0).sized(um(layout, 1.0)) + region(160, 0)
    zone -= region(layer, 23) + region(layer, 24)
    if rule["sram"]:
        zone -= srams
    return zone


def seal_inside(layout, top):
    seal = layer_region(layout, top, 39, 0).merged()
    inside = flat(seal.holes().sized(-um(layout, SEAL_SPACE)))
    if inside.is_empty():
        sys.exit("gds_fill: no seal ring (39/0) with an opening found")
    return inside


def density(layout, top, layer, die):
    # Drawn metal and the fill outside it are merged apart, which is faster than merging them together
    # on Metal1, and their areas add up.
    drawn = layer_region(layout, top, layer, 0)
    fill = layer_region(layout, top, layer, 22) - drawn
    slits = layer_region(layout, top, layer, 24)
    if not slits.is_empty():
        drawn -= slits
        fill -= slits
    drawn.merge()
    fill.merge()
    size, step = um(layout, WINDOW), um(layout, WINDOW_STEP)

    # windows on the step grid from the lower left corner, and a last row and column against the far edges
    def starts(low, high):
        places = list(range(low, high - size + 1, step))
        if places[-1] != high - size:
            places.append(high - size)
        return places

    columns, rows = starts(die.left, die.right), starts(die.bottom, die.top)

    # The windows overlap, so the area is summed once per block between window edges and the windows add
    # up their blocks. Asking the merged region for the area in each window took a second a window.
    cuts_x = sorted(set(columns) | {x + size for x in columns})
    cuts_y = sorted(set(rows) | {y + size for y in rows})
    blocks = {}
    for polygon in list(drawn.each()) + list(fill.each()):
        box = polygon.bbox()
        first_x, last_x = block_range(cuts_x, box.left, box.right)
        first_y, last_y = block_range(cuts_y, box.bottom, box.top)
        if first_x == last_x and first_y == last_y and box.inside(block_box(cuts_x, cuts_y, first_x, first_y)):
            blocks[first_x, first_y] = blocks.get((first_x, first_y), 0) + polygon.area()
            continue
        piece = db.Region(polygon)
        for column in range(first_x, last_x + 1):
            for row in range(first_y, last_y + 1):
                part = (piece & db.Region(block_box(cuts_x, cuts_y, column, row))).area()
                blocks[column, row] = blocks.get((column, row), 0) + part

    windows = []
    for y in rows:
        for x in columns:
            area = sum(value for (column, row), value in blocks.items()
                       if x <= cuts_x[column] < x + size and y <= cuts_y[row] < y + size)
            windows.append(area / (size * size))
    return (drawn.area() + fill.area()) / die.area(), min(windows), max(windows)


def block_range(cuts, low, high):
    first = min(max(bisect.bisect_right(cuts, low) - 1, 0), len(cuts) - 2)
    last = min(max(bisect.bisect_left(cuts, high) - 1, first), len(cuts) - 2)
    return first, last


def block_box(cuts_x, cuts_y, column, row):
    return db.Box(cuts_x[column], cuts_y[row], cuts_x[column + 1], cuts_y[row + 1])


def add_fill(layout, top):
    die = top.bbox()
    origin = db.Vector(die.left, die.bottom)
    started = time.time()

    # the area inside the seal ring, less its margin
    inside = seal_inside(layout, top)

    pads = instance_boxes(top, lambda name: name.startswith(PAD_CELLS))
    srams = instance_boxes(top, lambda name: name.startswith(SRAM_CELLS))
    cells = instance_boxes(top, lambda name: not name.startswith(("sealring",) + VIA_CELLS))
    trans = layer_region(layout, top, 26, 0)
    no_metal = layer_region(layout, top, 160, 0)
    added = {}

    # Activ and GatPoly, with their exclusion layers (AFil.e and GFil.f for TRANS)
    front = inside - cells.sized(um(layout, CELL_SPACE)) - trans.sized(um(layout, CELL_SPACE))
    front -= layer_region(layout, top, 41, 0).sized(um(layout, PAD_OPENING_SPACE))
    front -= layer_region(layout, top, 1, 23) + layer_region(layout, top, 5, 23)
    for layer in (1, 5, 6, 7, 14, 28, 31, 32, 46):
        front -= top_region(layout, top, layer, 0).sized(um(layout, CELL_SPACE))
    unit = fill_cell(layout, "fill_front", {(1, 22): FRONT_ACTIV, (5, 22): FRONT_GATPOLY})
    top.fill_region(flat(front), unit.cell_index(), db.Box(0, 0, um(layout, FRONT_UNIT), um(layout, FRONT_UNIT)), origin)
    added["Activ"] = added["GatPoly"] = tile_count(top, unit)
    print(f"gds_fill: front end {added['Activ']} units, {time.time() - started:.0f} s", flush=True)

    # metals, kept out of the pads and, below Metal5, out of the SRAMs
    for name, rule in METALS.items():
        zone = metal_zone(layout, rule, inside, pads, srams, lambda layer, datatype: layer_region(layout, top, layer, datatype))
        added[name] = fill_passes(layout, top, zone, rule["layer"], name, rule["passes"], origin)
        print(f"gds_fill: {name} {added[name]} tiles, {time.time() - started:.0f} s", flush=True)

    for name, rule in TOP_METALS.items():
        layer = rule["layer"]
        drawn = layer_region(layout, top, layer, 0) + layer_region(layout, top, layer, 2)
        zone = inside - pads.sized(um(layout, TOP_SPACE)) - drawn.sized(um(layout, TOP_SPACE))
        zone -= trans.sized(um(layout, 4.9)) + no_metal
        zone -= layer_region(layout, top, layer, 23) + layer_region(layout, top, layer, 24)
        added[name] = fill_passes(layout, top, zone, layer, name, rule["passes"], origin)
        print(f"gds_fill: {name} {added[name]} tiles, {time.time() - started:.0f} s", flush=True)

    check_grid(layout, top)
    return added


def check_grid(layout, top):
    # The kit's rules put every shape on a 5 nm grid, fill included.
    grid = um(layout, 0.005)
    for instance in top.each_inst():
        if not instance.cell.name.startswith("fill_"):
            continue
        corners = [instance.trans.disp.x, instance.trans.disp.y]
        if instance.is_regular_array():
            corners += [instance.a.x, instance.a.y, instance.b.x, instance.b.y]
        for index in layout.layer_indexes():
            for shape in instance.cell.shapes(index).each():
                box = shape.bbox()
                corners += [box.left, box.bottom, box.right, box.top]
        if any(value % grid for value in corners):
            sys.exit(f"gds_fill: {instance.cell.name} has shapes off the 5 nm grid")


def read_start(layout, top, path):
    start = db.Layout()
    start.read(path)
    start_top = start.top_cell()
    if start.dbu != layout.dbu:
        sys.exit(f"gds_fill: {path} has a database unit of {start.dbu} um, the chip {layout.dbu} um")
    if start_top.name != top.name or start_top.dbbox() != top.dbbox():
        sys.exit(f"gds_fill: {path} is {start_top.name} of {start_top.dbbox()} um, the chip {top.name} of {top.dbbox()} um")
    if any(cell.name.startswith("fill_") for cell in layout.each_cell()):
        sys.exit("gds_fill: the chip already has fill cells")

    names = {instance.cell.name for instance in start_top.each_inst() if instance.cell.name.startswith("fill_")}
    wanted = {"fill_front"} | {f"fill_{name}" for name in list(METALS) + list(TOP_METALS)}
    if wanted - names:
        sys.exit(f"gds_fill: {path} has no fill cells {', '.join(sorted(wanted - names))}")
    return start, start_top


def routing_changes(start, start_top, layout, top):
    # Cell by cell, the chip may differ from the start only in the wires and vias of the top cell.
    routing = {(rule["layer"], datatype) for rule in METALS.values() for datatype in (0, 2)}
    routing |= {(layer, 0) for layer in VIA_LAYERS}
    metals = {rule["layer"]: db.Region() for rule in METALS.values()}
    vias, problems = [], []
    where = {}

    def begin_cell(cell_a, cell_b):
        where["top"] = cell_a.cell_index() == start_top.cell_index()
        where["cell"] = cell_a.name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape(item, property_id):
        if not where["top"]:
            problems.append(f"cell {where['cell']} on {where['layer'][0]}/{where['layer'][1]}")
        elif where["layer"] not in routing:
            problems.append(f"shapes on {where['layer'][0]}/{where['layer'][1]}")
        elif where["layer"][0] in metals:
            metals[where["layer"][0]].insert(item)

    def instance(source):
        def note(array, property_id):
            name = source.cell(array.cell_index).name
            if source is start and name.startswith("fill_"):
                return
            if where["top"] and name.startswith(VIA_CELLS):
                vias.append((source, array.dup()))
            else:
                problems.append(f"instance of {name} in {where['cell']}")
        return note

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("box", "polygon", "path"):
        getattr(diff, f"on_{kind}_in_a_only")(shape)
        getattr(diff, f"on_{kind}_in_b_only")(shape)
    diff.on_instance_in_a_only(instance(start))
    diff.on_instance_in_b_only(instance(layout))
    diff.compare(start_top, top, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers)
    if problems:
        sys.exit(f"gds_fill: the chip differs from the start outside the routing of Metal1 to Metal5 "
                 f"({len(problems)} differences, e.g. {'; '.join(problems[:4])}), so its fill does not apply")

    # the shapes of the vias placed or taken out
    for source, array in vias:
        cell = source.cell(array.cell_index)
        for layer, region in metals.items():
            for datatype in (0, 2):
                index = source.find_layer(layer, datatype)
                if index is None:
                    continue
                shapes = db.Region(cell.begin_shapes_rec(index))
                for trans in array.each_cplx_trans():
                    region.insert(shapes.transformed(trans))
    return metals


def start_fill(layout, top, path):
    die = top.bbox()
    origin = db.Vector(die.left, die.bottom)
    started = time.time()
    start, start_top = read_start(layout, top, path)
    metals = routing_changes(start, start_top, layout, top)
    print(f"gds_fill: {path} read and compared, {time.time() - started:.0f} s", flush=True)

    # every fill instance of the start, at its place
    copies = {}
    for instance in start_top.each_inst():
        name = instance.cell.name
        if not name.startswith("fill_"):
            continue
        if name not in copies:
            copies[name] = layout.create_cell(name)
            copies[name].copy_tree(instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = copies[name].cell_index()
        top.insert(array)
    units = tile_count(top, copies["fill_front"])
    counts = {"Activ": units, "GatPoly": units}
    for name, rule in TOP_METALS.items():
        counts[name] = copies[f"fill_{name}"].shapes(layout.layer(rule["layer"], 22)).size()

    inside = seal_inside(layout, top)
    pads = instance_boxes(top, lambda name: name.startswith(PAD_CELLS))
    srams = instance_boxes(top, lambda name: name.startswith(SRAM_CELLS))
    changes = {}
    for name, rule in METALS.items():
        layer = rule["layer"]
        shapes = copies[f"fill_{name}"].shapes(layout.layer(layer, 22))
        tiles = [shape.bbox() for shape in shapes.each()]

        # drawn metal that differs from the start, looked up only where a wire or via changed
        changed = metals[layer].merged()
        before = nearby(start, start_top, layer, 0, changed) + nearby(start, start_top, layer, 2, changed)
        after = nearby(layout, top, layer, 0, changed) + nearby(layout, top, layer, 2, changed)
        change = (before ^ after) & changed
        if change.is_empty():
            changes[name] = (0, 0)
            counts[name] = len(tiles)
            continue

        # tiles too close to the new metal
        guard = (after & change).sized(um(layout, METAL_SPACE))
        candidates = db.Region(tiles)
        candidates.merged_semantics = False
        broken = {polygon.bbox() for polygon in candidates.overlapping(guard).each()}
        kept = [tile for tile in tiles if tile not in broken]

        # the same passes, inside the margin around the change and apart from the kept tiles
        around = change.sized(um(layout, CHANGE_MARGIN))
        reach = around.sized(um(layout, 1.0))
        neighbours = db.Region(kept).interacting(reach)
        zone = metal_zone(layout, rule, inside & around, pads, srams,
                          lambda layer, datatype: nearby(layout, top, layer, datatype, reach))
        zone -= neighbours.sized(um(layout, METAL_SPACE))
        added = pass_tiles(layout, zone, name, rule["passes"], origin)

        shapes.clear()
        for tile in kept + added:
            shapes.insert(tile)
        changes[name] = (len(tiles) - len(kept), len(added))
        counts[name] = shapes.size()
        print(f"gds_fill: {name} change within {change.bbox().to_dtype(layout.dbu)} um, {changes[name][0]} tiles removed, "
              f"{changes[name][1]} added, {time.time() - started:.0f} s", flush=True)

    check_grid(layout, top)
    return counts, changes


CHIP = {}


def load_chip(path):
    # one thread for each process
    STORE.threads = 1
    layout = db.Layout()
    layout.read(path)
    CHIP["layout"] = layout


def layer_density(layer):
    layout = CHIP["layout"]
    top = layout.top_cell()
    return density(layout, top, layer, top.bbox())


def write_report(path, added, changes, report_path):
    # densities over the die, as the kit's deck measures them
    with multiprocessing.get_context("spawn").Pool(WORKERS, load_chip, (path,)) as pool:
        measured = pool.map(layer_density, [limits[0] for limits in LIMITS.values()], chunksize=1)
    failed = []
    with open(report_path, "w") as report:
        extra = f" {'removed':>8s} {'added':>8s}" if changes is not None else ""
        report.write(f"{'layer':10s} {'tiles':>8s}{extra} {'global':>7s} {'limits':>11s} {'window min':>10s} {'window max':>10s} {'limits':>11s}  result\n")
        for (name, (layer, low, high, window_low, window_high)), (value, lowest, highest) in zip(LIMITS.items(), measured):
            bad = (value < low or (high is not None and value > high)
                   or (window_low is not None and lowest < window_low)
                   or (window_high is not None and highest > window_high))
            if bad:
                failed.append(name)
            if changes is not None:
                removed, placed = changes.get(name, (0, 0))
                extra = f" {removed:>8} {placed:>8}"
            report.write(f"{name:10s} {added.get(name, '-'):>8}{extra} {value:7.1%} {span(low, high):>11s} {lowest:10.1%} {highest:10.1%} "
                         f"{span(window_low, window_high):>11s}  {'FAIL' if bad else 'pass'}\n")
    return failed


def span(low, high):
    if low is None:
        return "-"
    return f">={low:.0%}" if high is None else f"{low:.0%}-{high:.0%}"


def main():
    parser = argparse.ArgumentParser(description="Add density fill to the merged chip GDS, in cells placed in its top cell, "
                                                 "and report the densities reached.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", help="the filled GDS; without it the input is only measured")
    parser.add_argument("--report", required=True)
    parser.add_argument("--start", help="a filled GDS of the same chip before a metal-only change: its fill is kept, "
                                        "and metal fill is redone only around the changed routing")
    args = parser.parse_args()
    if args.start and not args.out:
        parser.error("--start needs --out")
    started = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    added, changes = {}, None
    if args.out:
        if args.start:
            added, changes = start_fill(layout, top, args.start)
        else:
            added = add_fill(layout, top)

        # no dates in the library, so that the same input gives the same file
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.out, options)
        print(f"gds_fill: written to {args.out} in {time.time() - started:.0f} s", flush=True)

    failed = write_report(args.out or args.gds, added, changes, args.report)
    print(f"gds_fill: densities measured in {time.time() - started:.0f} s", flush=True)
    if failed:
        sys.exit(f"gds_fill: density limits missed on {', '.join(failed)}, see {args.report}")


if __name__ == "__main__":
    main()
