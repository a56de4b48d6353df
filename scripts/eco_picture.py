#!/usr/bin/env python3
"""Picture of a patched chip: the cells that its patch stage added, resized and removed, over the rest."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import bbox, lef_paths, read_def, read_lef_sizes
from unit_picture import add_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the patched chip")
    parser.add_argument("--start", required=True, help="the chip before the patch")
    parser.add_argument("--cells", required=True, help="the stage's list of added, resized and removed cells")
    parser.add_argument("--out", required=True, help="the whole chip")
    parser.add_argument("--zoom", required=True, help="the changed area")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    design = read_def(args.def_file)
    start = read_def(args.start)
    sizes = read_lef_sizes(lef_paths())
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

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kunming")
    layers = {key: layout.layer(number + 1, 0) for number, key in
              enumerate(["die", "cells", "sram", "guide", "removed", "resized", "added", "label"])}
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
    for kind in ("removed", "resized", "added"):
        for x0, y0, x1, y1 in kinds[kind]:
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            half = max(4.0, (x1 - x0) / 2)
            top.shapes(layers[kind]).insert(db.DBox(middle_x - half, middle_y - half, middle_x + half, middle_y + half))
            changed.append((x0, y0, x1, y1))
    labels = top.shapes(layers["label"])
    add_text(labels, "added %d (red), resized %d (blue), removed %d (black outline)"
             % (len(kinds["added"]), len(kinds["resized"]), len(kinds["removed"])), die[0] + 40, die[1] - 90, 36, 0.001)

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
    view.zoom_box(db.DBox(left, low, right, high))
    view.save_image(args.zoom, args.width, int(args.width * (high - low) / (right - left)))
    print("eco picture: %s and %s, %d added, %d resized, %d removed"
          % (args.out, args.zoom, len(kinds["added"]), len(kinds["resized"]), len(kinds["removed"])))


if __name__ == "__main__":
    main()
