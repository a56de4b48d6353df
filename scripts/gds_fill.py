import argparse
import json
import pathlib

import klayout.db as db

# Activ and GatPoly fill, from the kit's rules AFil and GFil: squares at least 1.1 um from Activ,
# GatPoly, Cont and NWell. Outside the cells, pads and SRAMs the die has none of these, so keeping
# 1.2 um from every cell outline covers them. The metal layers take the platform's fill.json.
FRONT_END_SPACE = 1.2
FRONT_END = {
    "Activ": {"layer": (1, 0), "fill": (1, 22), "size": (4.6, 4.8), "space": 1.2},
    "GatPoly": {"layer": (5, 0), "fill": (5, 22), "size": (1.6, 1.6), "space": 1.2},
}

SMALL_FILL = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SMALL_SIZE = 2.0
SMALL_SPACE = 0.6

REPORTED = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
WINDOW = 800.0
WINDOW_STEP = 400.0


def um(layout, value):
    return int(round(value / layout.dbu))


# hierarchical regions, since the cells repeat their shapes a hundred thousand times
STORE = db.DeepShapeStore()
STORE.threads = 4


def layer_region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), STORE)


def instance_boxes(layout, top, kinds):
    region = db.Region()
    for instance in top.each_inst():
        if kinds(instance.cell.name):
            region.insert(instance.bbox())
    region.merge()
    return region


def fill(layout, top, fill_layer, size, space, blocked, area_box):
    # Candidate tiles on a fixed grid, kept where they touch nothing blocked. The blocked shapes are
    # grown by the spacing beforehand, which is far quicker than filling a region with many holes.
    width, height = um(layout, size[0]), um(layout, size[1])
    gap = um(layout, space)
    tiles = db.Region()
    for y in range(area_box.bottom, area_box.top - height, height + gap):
        for x in range(area_box.left, area_box.right - width, width + gap):
            tiles.insert(db.Box(x, y, x + width, y + height))
    for region in blocked:
        tiles = tiles.not_interacting(region)
    top.shapes(layout.layer(*fill_layer)).insert(tiles)
    return tiles


def density(layout, top, layers, area_box):
    material = layer_region(layout, top, layers[0])
    for layer in layers[1:]:
        material += layer_region(layout, top, layer)
    material.merge()
    area = area_box.width() * area_box.height()
    windows = []
    size, step = um(layout, WINDOW), um(layout, WINDOW_STEP)
    for y in range(area_box.bottom, area_box.top - size + 1, step):
        for x in range(area_box.left, area_box.right - size + 1, step):
            windows.append((material & db.Region(db.Box(x, y, x + size, y + size))).area() / (size * size))
    return material.area() / area, min(windows), max(windows)


def main():
    parser = argparse.ArgumentParser(description="Add density fill to the merged chip GDS in its own top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seal_margin", type=float, default=70.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    inside = db.Region(die.enlarged(-um(layout, args.seal_margin), -um(layout, args.seal_margin)))

    # keep-outs: pads everywhere, SRAMs below Metal5, standard cells for the front end and Metal1
    pads = instance_boxes(layout, top, lambda name: name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")))
    srams = instance_boxes(layout, top, lambda name: name.startswith("RM_IHPSG13"))
    cells = instance_boxes(layout, top, lambda name: name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")))
    outside = db.Region(die) - inside
    area_box = inside.bbox()

    added = {}
    rules = json.loads((pathlib.Path(args.platform) / "fill.json").read_text())["layers"]
    for name, rule in rules.items():
        shape = rule["non-opc"]
        drawn = layer_region(layout, top, (rule["layer"], rule["datatype"]))
        blocked = [outside, pads, layer_region(layout, top, (rule["layer"], 23)),
                   drawn.sized(um(layout, shape["space_to_non_fill"]))]
        if name in ("Metal1", "Metal2", "Metal3", "Metal4"):
            blocked.append(srams)
        if name == "Metal1":
            blocked.append(cells)
        tiles = fill(layout, top, (rule["layer"], shape["datatype"]), (shape["width"][0], shape["height"][0]),
                     shape["space_to_fill"], blocked, area_box)
        added[name] = tiles.count()

        # Between the wires of the core only small squares fit: the kit's least filler (MFil.a1, 2 um)
        # at its filler and metal spacings (MFil.b 0.6, MFil.c 0.42, rounded up to 0.6).
        if name in SMALL_FILL:
            blocked[3] = drawn.sized(um(layout, SMALL_SPACE))
            blocked.append(tiles.sized(um(layout, SMALL_SPACE)))
            small = fill(layout, top, (rule["layer"], shape["datatype"]), (SMALL_SIZE, SMALL_SIZE), SMALL_SPACE,
                         blocked, area_box)
            added[name] += small.count()
        print(f"gds_fill: {name} {added[name]} tiles", flush=True)

    # GatPoly keeps away from the Activ fill too
    clear = (srams + cells).sized(um(layout, FRONT_END_SPACE))
    placed = db.Region()
    for name, rule in FRONT_END.items():
        blocked = [outside, pads, clear, layer_region(layout, top, (rule["layer"][0], 23)),
                   placed.sized(um(layout, FRONT_END_SPACE))]
        tiles = fill(layout, top, rule["fill"], rule["size"], rule["space"], blocked, area_box)
        placed += tiles
        added[name] = tiles.count()
        print(f"gds_fill: {name} {added[name]} tiles", flush=True)

    layout.write(args.out)

    # densities over the die, drawn and fill together, as a record of the fill; the density rules
    # are judged by the kit's deck at sign-off
    layers = {name: [(rule["layer"], rule["datatype"]), (rule["layer"], rule["non-opc"]["datatype"])]
              for name, rule in rules.items()}
    layers.update({name: [rule["layer"], rule["fill"]] for name, rule in FRONT_END.items()})
    with open(args.report, "w") as report:
        report.write(f"{'layer':10s} {'tiles':>8s} {'global':>7s} {'window min':>10s} {'window max':>10s}\n")
        for name in REPORTED:
            value, window_low, window_high = density(layout, top, layers[name], die)
            report.write(f"{name:10s} {added[name]:8d} {value:7.1%} {window_low:10.1%} {window_high:10.1%}\n")
    print(f"gds_fill: written to {args.out}")
