import argparse
import sys
import time

import klayout.db as db

# distances from the seal ring (Seal.b) and, for Activ and GatPoly, from the bond pad openings (Pad.d1R)
SEAL_SPACE = 4.9
PAD_OPENING_SPACE = 11.2

# Sign-off allows no device layer over a cell, so Activ and GatPoly fill stay 1.2 um outside every
# cell outline. That also covers AFil.c, AFil.d, GFil.d and GFil.e, whose shapes all lie in cells.
CELL_SPACE = 1.2

# Front-end fill unit of 5 um: a 4 um Activ square crossed by two 1.3 um GatPoly bars 0.8 um apart
# (GFil.c) that overhang it by 0.5 um (GFil.j). Units abut, so the bars join into columns. GatPoly
# fill is this dense because the little room outside the cells must make up 2% of the die.
FRONT_UNIT = 5.0
FRONT_ACTIV = [(0.0, 0.5, 4.0, 4.5)]
FRONT_GATPOLY = [(0.3, 0.0, 1.6, 5.0), (2.4, 0.0, 3.7, 5.0)]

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
    # Each pass places tiles where they fit whole, and leaves the rest of the zone, less the tiles grown
    # by the spacing, to the next one. Where a pass sets the origin per polygon, tiles of neighbouring
    # polygons can come closer than the spacing, so of two such tiles only the first is kept.
    cell = layout.create_cell(f"fill_{name}")
    shapes = cell.shapes(layout.layer(layer, 22))
    for width, height, space, offset, *row_step in passes:
        box = db.Box(0, 0, um(layout, width), um(layout, height))
        step_y = row_step[0] if row_step else height + space
        start = None if offset is None else origin + db.Vector(um(layout, offset[0]), um(layout, offset[1]))
        scratch = layout.create_cell(f"fill_{name}_pass")
        scratch.fill_region(flat(zone), layout.create_cell(f"fill_{name}_tile").cell_index(), box,
                            db.Vector(um(layout, width + space), 0), db.Vector(0, um(layout, step_y)), start,
                            None, db.Vector(0, 0), None)
        tiles = [box.transformed(trans) for instance in scratch.each_inst() for trans in instance.cell_inst.each_trans()]
        kept = spaced(tiles, um(layout, space))
        layout.delete_cell_rec(scratch.cell_index())
        for tile in kept:
            shapes.insert(tile)
        zone = zone - db.Region(kept).sized(um(layout, space))
    if shapes.is_empty():
        layout.delete_cell(cell.cell_index())
        return 0
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return shapes.size()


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


def density(layout, top, layer, die):
    material = layer_region(layout, top, layer, 0) + layer_region(layout, top, layer, 22)
    material -= layer_region(layout, top, layer, 24)
    material.merge()
    size, step = um(layout, WINDOW), um(layout, WINDOW_STEP)

    # windows on the step grid from the lower left corner, and a last row and column against the far edges
    def starts(low, high):
        places = list(range(low, high - size + 1, step))
        if places[-1] != high - size:
            places.append(high - size)
        return places

    windows = [material.area(db.Box(x, y, x + size, y + size)) / (size * size)
               for y in starts(die.bottom, die.top) for x in starts(die.left, die.right)]
    return material.area() / die.area(), min(windows), max(windows)


def add_fill(layout, top):
    die = top.bbox()
    origin = db.Vector(die.left, die.bottom)
    started = time.time()

    # the area inside the seal ring, less its margin
    seal = layer_region(layout, top, 39, 0).merged()
    inside = flat(seal.holes().sized(-um(layout, SEAL_SPACE)))
    if inside.is_empty():
        sys.exit("gds_fill: no seal ring (39/0) with an opening found")

    pads = instance_boxes(top, lambda name: name.startswith(PAD_CELLS))
    srams = instance_boxes(top, lambda name: name.startswith(SRAM_CELLS))
    cells = instance_boxes(top, lambda name: not name.startswith(("sealring", "VIA_", "via")))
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
        layer = rule["layer"]
        drawn = layer_region(layout, top, layer, 0) + layer_region(layout, top, layer, 2)
        zone = inside - pads.sized(um(layout, 1.0)) - drawn.sized(um(layout, METAL_SPACE))
        zone -= trans.sized(um(layout, 1.0)) + no_metal
        zone -= layer_region(layout, top, layer, 23) + layer_region(layout, top, layer, 24)
        if rule["sram"]:
            zone -= srams
        added[name] = fill_passes(layout, top, zone, layer, name, rule["passes"], origin)
        print(f"gds_fill: {name} {added[name]} tiles, {time.time() - started:.0f} s", flush=True)

    for name, rule in TOP_METALS.items():
        layer = rule["layer"]
        drawn = layer_region(layout, top, layer, 0) + layer_region(layout, top, layer, 2)
        zone = inside - pads.sized(um(layout, TOP_SPACE)) - drawn.sized(um(layout, TOP_SPACE))
        zone -= trans.sized(um(layout, 4.9)) + no_metal
        zone -= layer_region(layout, top, layer, 23) + layer_region(layout, top, layer, 24)
        added[name] = fill_passes(layout, top, zone, layer, name, rule["passes"], origin)
        print(f"gds_fill: {name} {added[name]} tiles, {time.time() - started:.0f} s", flush=True)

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
    return added


def write_report(layout, top, added, path):
    # densities over the die, as the kit's deck measures them
    die = top.bbox()
    failed = []
    with open(path, "w") as report:
        report.write(f"{'layer':10s} {'tiles':>8s} {'global':>7s} {'limits':>11s} {'window min':>10s} {'window max':>10s} {'limits':>11s}  result\n")
        for name, (layer, low, high, window_low, window_high) in LIMITS.items():
            value, lowest, highest = density(layout, top, layer, die)
            bad = (value < low or (high is not None and value > high)
                   or (window_low is not None and lowest < window_low)
                   or (window_high is not None and highest > window_high))
            if bad:
                failed.append(name)
            report.write(f"{name:10s} {added.get(name, '-'):>8} {value:7.1%} {span(low, high):>11s} {lowest:10.1%} {highest:10.1%} "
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
    args = parser.parse_args()
    started = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    added = {}
    if args.out:
        added = add_fill(layout, top)
        layout.write(args.out)
        print(f"gds_fill: written to {args.out} in {time.time() - started:.0f} s", flush=True)

    failed = write_report(layout, top, added, args.report)
    print(f"gds_fill: densities measured in {time.time() - started:.0f} s", flush=True)
    if failed:
        sys.exit(f"gds_fill: density limits missed on {', '.join(failed)}, see {args.report}")


if __name__ == "__main__":
    main()
