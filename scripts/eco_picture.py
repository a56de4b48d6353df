#!/usr/bin/env python3
"""Picture of a patched chip: the cells that its patch stage added, resized and removed, over the rest, or for a
metal-only change the spares it bound, the other cells it rewired and the changed nets' wires."""
import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import bbox, lef_paths, read_def, read_lef_sizes, unescape
from unit_picture import add_text

SPARE = re.compile(r"(.+)\.spare_\d+\.")


def patch_cells(args, design, sizes):
    start = read_def(args.start)
    kinds = {"added": [], "resized": [], "removed": []}
    for line in open(args.cells):
        words = line.split()
        if len(words) < 3 or words[0] not in ("added", "resized", "removed", "moved"):
            sys.exit(f"eco picture: unread line in {args.cells}: {line.strip()}")
        kind, what, name = words[:3]
        if what == "fill" or kind == "moved":
            continue
        source = start if kind == "removed" else design
        if name not in source["components"]:
            sys.exit(f"eco picture: {name} is not in the DEF")
        kinds[kind].append(bbox(source["components"][name], sizes))
    if not kinds["added"]:
        sys.exit("eco picture: the stage added no cell")
    label = "added %d (red), resized %d (blue), removed %d (black outline)" % (
        len(kinds["added"]), len(kinds["resized"]), len(kinds["removed"]))
    return kinds, label


def binding_cells(path, design, sizes):
    rows = list(csv.DictReader(line for line in open(path) if line.strip() and not line.startswith("#")))
    if not rows or not {"cell", "old_net", "new_net"} <= set(rows[0]):
        sys.exit(f"eco picture: {path} has no binding rows with cell, old_net and new_net")
    cells = {row["cell"] for row in rows}
    missing = sorted(cells - set(design["components"]))
    if missing:
        sys.exit(f"eco picture: {', '.join(missing[:5])} not in the DEF")
    nets = {row[column] for row in rows for column in ("old_net", "new_net") if row[column]}

    # spares of the units that the change drew on, used or not
    units = {SPARE.match(name).group(1) for name in cells if SPARE.match(name)}
    kinds = {"unused": [], "rewired": [], "bound": []}
    for name, component in sorted(design["components"].items()):
        match = SPARE.match(name)
        if name in cells:
            kinds["bound" if match else "rewired"].append(bbox(component, sizes))
        elif match and match.group(1) in units and component["status"] is not None:
            kinds["unused"].append(bbox(component, sizes))
    label = "spares used %d (red), other cells rewired %d (blue), unused spares of %s %d (green), %d nets (purple)" % (
        len(kinds["bound"]), len(kinds["rewired"]), " and ".join(sorted(units)) or "the units", len(kinds["unused"]), len(nets))
    return kinds, nets, label


def routed_wires(path, nets):
    # Each ROUTED or NEW statement is a layer and points, a * repeating the coordinate before. A RECT is
    # given as offsets from the last point. Vias and masks are passed over.
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    segments, patches, found = [], [], set()
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or unescape(match.group(1)) not in nets or "+ ROUTED" not in entry:
            continue
        found.add(unescape(match.group(1)))
        for statement in re.split(r"\sNEW\s", entry.split("+ ROUTED", 1)[1]):
            point, rect, virtual = None, False, False
            for token in re.findall(r"\([^)]*\)|\S+", statement)[1:]:
                if token == "+":
                    break
                if token == "RECT":
                    rect = True
                elif token == "VIRTUAL":
                    virtual = True
                elif token.startswith("("):
                    values = token[1:-1].split()
                    if rect:
                        left, bottom, right, top = (int(value) / dbu for value in values)
                        patches.append((point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
                        rect = False
                        continue
                    x = point[0] if values[0] == "*" else int(values[0]) / dbu
                    y = point[1] if values[1] == "*" else int(values[1]) / dbu
                    if point is not None and not virtual:
                        segments.append((point, (x, y)))
                    point, virtual = (x, y), False
    return segments, patches, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the patched chip")
    parser.add_argument("--start", help="the chip before the patch")
    parser.add_argument("--cells", help="the stage's list of added, resized and removed cells")
    parser.add_argument("--binding", help="the spare binding of a metal-only change, instead of --start and --cells")
    parser.add_argument("--out", required=True, help="the whole chip")
    parser.add_argument("--zoom", required=True, help="the changed area")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if not args.binding and not (args.start and args.cells):
        parser.error("either --binding or both --start and --cells are needed")

    design = read_def(args.def_file)
    sizes = read_lef_sizes(lef_paths())
    segments, patches = [], []
    if args.binding:
        kinds, nets, label = binding_cells(args.binding, design, sizes)
        segments, patches, found = routed_wires(args.def_file, nets)
        if not segments:
            sys.exit("eco picture: no routing found for the binding's nets")
        if nets - found:
            print("eco picture: not routed in the DEF: %s" % ", ".join(sorted(nets - found)))
    else:
        kinds, label = patch_cells(args, design, sizes)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kunming")
    layers = {key: layout.layer(number + 1, 0) for number, key in
              enumerate(["die", "cells", "sram", "guide", "removed", "resized", "added", "unused", "rewired", "bound",
                         "wires", "label"])}
    die = design["die"]
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, component in design["components"].items():
        if component["status"] is None or component["master"] not in sizes:
            continue
        kind = sizes[component["master"]][2]
        if kind == "BLOCK":
            top.shapes(layers["sram"]).insert(db.DBox(*bbox(component, sizes)))
        elif kind == "CORE" and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            top.shapes(layers["cells"]).insert(db.DBox(*bbox(component, sizes)))
    for region in design["regions"].values():
        for values in region["boxes"]:
            top.shapes(layers["guide"]).insert(db.DBox(*values))

    # changed cells, drawn at least 8 um wide so that they show on the whole chip
    changed = []
    for kind, boxes in kinds.items():
        for x0, y0, x1, y1 in boxes:
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            half = max(4.0, (x1 - x0) / 2)
            top.shapes(layers[kind]).insert(db.DBox(middle_x - half, middle_y - half, middle_x + half, middle_y + half))
            if kind != "unused":
                changed.append((x0, y0, x1, y1))

    # the changed nets' wires as lines, whatever their width
    wires = top.shapes(layers["wires"])
    for start, end in segments:
        wires.insert(db.DEdge(*start, *end))
    for values in patches:
        wires.insert(db.DBox(*values))
    add_text(top.shapes(layers["label"]), label, die[0] + 40, die[1] - 90, 36, 0.001)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    def show(key, fill, frame, dither, width=1, style=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[key])
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        node.line_style = style
        view.insert_layer(view.end_layers(), node)

    solid, hollow = 0, 1
    show("die", 0xffffff, 0x404040, hollow)
    show("cells", 0xdddddd, 0xdddddd, solid)
    show("sram", 0xf4f1e8, 0x202020, solid, 2)
    show("guide", 0, 0x101010, hollow, 2, 2)
    show("removed", 0, 0x000000, hollow, 2)
    show("resized", 0x1f5fd0, 0x1f5fd0, solid)
    show("added", 0xd02020, 0xd02020, solid)
    show("unused", 0x2e9e47, 0x2e9e47, solid)
    show("wires", 0x8e24aa, 0x8e24aa, solid)
    show("rewired", 0x1f5fd0, 0x1f5fd0, solid)
    show("bound", 0xd02020, 0xd02020, solid)
    show("label", 0x000000, 0x000000, solid)

    view.max_hier()
    bottom = die[1] - 130
    view.zoom_box(db.DBox(die[0] - 20, bottom, die[2] + 20, die[3] + 20))
    height = int(args.width * (die[3] + 20 - bottom) / (die[2] - die[0] + 40))
    view.save_image(args.out, args.width, height)

    # the changed area, with a margin of 40 um
    left = min(c[0] for c in changed) - 40
    low = min(c[1] for c in changed) - 40
    right = max(c[2] for c in changed) + 40
    high = max(c[3] for c in changed) + 40

    # Spare clusters are packed cells, so in the zoom a metal-only change shows them at their own size.
    if args.binding:
        shown = view.cellview(index).layout()
        for kind, boxes in kinds.items():
            shapes = shown.top_cell().shapes(shown.find_layer(layout.get_info(layers[kind])))
            shapes.clear()
            for values in boxes:
                shapes.insert(db.DBox(*values))
    view.zoom_box(db.DBox(left, low, right, high))
    view.save_image(args.zoom, args.width, int(args.width * (high - low) / (right - left)))
    print("eco picture: %s and %s, %s" % (args.out, args.zoom, label))


if __name__ == "__main__":
    main()
