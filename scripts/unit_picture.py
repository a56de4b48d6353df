#!/usr/bin/env python3
"""Picture of the routed kunming: cells coloured by unit, regions, channel, SRAMs, pads, spare clusters and revision pairs."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import bbox, lef_paths, read_def, read_lef_sizes

CORES = ("u_cpu0", "u_cpu1", "u_cpu2")
UNITS = [
    ("u_cpu0", "u_cpu0", 0x2f6fd0),
    ("u_cpu1", "u_cpu1", 0x2e9e47),
    ("u_cpu2", "u_cpu2", 0xe38b12),
    ("voter", "u_voter and u_mode", 0xc0306a),
    ("mem", "u_mem", 0x7b3fc4),
    ("monitor", "u_monitor", 0x17a8b8),
    ("spi", "u_spi", 0x8c564b),
    ("clkrst", "u_clkrst", 0xe060b0),
    ("other", "other cells", 0xb4b4b4),
]
MARKS = [
    ("spare", "spare cell clusters", 0x000000),
    ("revision", "metal revision tie pairs", 0xe00000),
]
CACHES = {"u_icache": "I-cache", "u_dcache": "D-cache"}
MACROS = {"u_data": "data", "u_tag": "tag"}


def unit_colour(name):
    match = re.match(r"(u_[a-z0-9]+)[./]", name)
    unit = match.group(1) if match else ""
    if unit in CORES:
        return unit
    if unit in ("u_voter", "u_mode"):
        return "voter"
    if unit in ("u_mem", "u_monitor", "u_spi", "u_clkrst"):
        return unit[2:]
    return "other"


def sram_label(name):
    parts = name.split(".")
    if len(parts) >= 3 and parts[1] in CACHES and parts[2] in MACROS:
        return "%s %s %s" % (parts[0], CACHES[parts[1]], MACROS[parts[2]])
    return name


def add_text(shapes, text, x, y, size, dbu, centre=False):
    region = db.TextGenerator.default_generator().text(text, dbu, size)
    box = region.bbox()
    if centre:
        x -= box.width() * dbu / 2
        y -= box.height() * dbu / 2
    shapes.insert(region.moved(int(x / dbu), int(y / dbu)))


def channel_box(fences):
    """The central channel: between the upper parts of the two south fences, above the lower parts."""
    lower = [min(fences[core], key=lambda b: b[1]) for core in ("u_cpu0", "u_cpu1")]
    upper = [max(fences[core], key=lambda b: b[3]) for core in ("u_cpu0", "u_cpu1")]
    return (upper[0][2], max(b[3] for b in lower), upper[1][0], min(b[3] for b in upper))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--small")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--small-width", type=int, default=400)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(lef_paths())
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if missing:
        sys.exit("unit picture: no LEF size for %s" % ", ".join(missing))
    text = open(args.def_file).read()
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    fence_names = set(re.findall(r"-\s+(\S+)[^;]*\+ TYPE FENCE", section.group(1) if section else ""))
    fences = {name: r["boxes"] for name, r in design["regions"].items() if name in fence_names}
    guides = {name: r["boxes"] for name, r in design["regions"].items() if name not in fence_names}
    if sorted(fences) != list(CORES):
        sys.exit("unit picture: the DEF holds the fences %s, not the three cores" % sorted(fences))

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("kunming")
    layers = {}
    for number, key in enumerate(["die", "pads"] + [unit for unit, _, _ in UNITS] +
                                 ["sram", "fence", "guide", "channel", "label", "legend"] + [mark for mark, _, _ in MARKS]):
        layers[key] = layout.layer(number + 1, 0)
    for number, (unit, _, _) in enumerate(UNITS + MARKS):
        layers["key_" + unit] = layout.layer(100 + number, 0)

    def box(values):
        return db.DBox(*values)

    # cells, pads and SRAMs
    die = design["die"]
    top.shapes(layers["die"]).insert(box(die))
    srams = []
    for name, component in design["components"].items():
        if component["status"] is None:
            continue
        master = component["master"]
        kind = sizes[master][2]
        outline = bbox(component, sizes)
        if kind == "BLOCK":
            srams.append((name, outline))
            top.shapes(layers["sram"]).insert(box(outline))
        elif kind == "CORE" and not re.match(r"sg13g2_(fill|decap)", master):
            top.shapes(layers[unit_colour(name)]).insert(box(outline))
        elif kind in ("PAD", "ENDCAP", "COVER") or master.startswith("bondpad"):
            top.shapes(layers["pads"]).insert(box(outline))

    # regions and the channel
    for name, boxes in fences.items():
        for values in boxes:
            top.shapes(layers["fence"]).insert(box(values))
    for name, boxes in guides.items():
        for values in boxes:
            top.shapes(layers["guide"]).insert(box(values))
    channel = channel_box(fences)
    top.shapes(layers["channel"]).insert(box(channel))

    # spare clusters and revision pairs, all pairs in one outline, drawn larger than they are so that they show
    # at this scale; only FIXED cells count, because the tie repair names its ties after a load such as a spare flop
    groups = {}
    for name, component in design["components"].items():
        spare = re.match(r"(u_[a-z0-9]+[./]spare_\d\d)[./]", name)
        revision = re.match(r"u_spi[./]u_metal_revision[./]u_bit\d+_(lo|hi)$", name)
        if (spare or revision) and component["status"] == "FIXED":
            key = ("spare", spare.group(1)) if spare else ("revision", "")
            groups.setdefault(key, []).append(bbox(component, sizes))
    for (mark, _), outlines in groups.items():
        grow = 3 if mark == "spare" else 12
        top.shapes(layers[mark]).insert(db.DBox(min(o[0] for o in outlines) - grow, min(o[1] for o in outlines) - grow,
                                                max(o[2] for o in outlines) + grow, max(o[3] for o in outlines) + grow))
    clusters = sum(1 for mark, _ in groups if mark == "spare")
    pairs = len(groups.get(("revision", ""), [])) // 2

    # labels
    labels = top.shapes(layers["label"])
    for name, outline in srams:
        add_text(labels, sram_label(name), (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2, 24, dbu, True)
    add_text(labels, "central channel", (channel[0] + channel[2]) / 2, channel[3] - 40, 22, dbu, True)
    # a fence is named at the top left of its highest part, or at the bottom left where an SRAM is in the way
    for name, boxes in fences.items():
        part = max(boxes, key=lambda b: b[3])
        spot = (part[0], part[3] - 50, part[0] + 250, part[3])
        clear = not any(spot[0] < o[2] and o[0] < spot[2] and spot[1] < o[3] and o[1] < spot[3] for _, o in srams)
        add_text(labels, "fence %s" % name, part[0] + 12, part[3] - 34 if clear else part[1] + 12, 24, dbu)

    # legend below the die
    legend = top.shapes(layers["legend"])
    x = die[0] + 40
    y = die[1] - 130
    for unit, title, _ in UNITS + MARKS:
        width = 80 + 36 * 0.62 * len(title) + 70
        if x + width > die[2]:
            x = die[0] + 40
            y -= 100
        top.shapes(layers["key_" + unit]).insert(db.DBox(x, y, x + 60, y + 60))
        add_text(legend, title, x + 80, y + 14, 36, dbu)
        x += width
    add_text(legend, "outlined: core fences (solid), unit guides (dashed), SRAM macros and the central channel",
             die[0] + 40, y - 80, 30, dbu)
    bottom = y - 130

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
    show("pads", 0xe4e4e4, 0x909090, solid)
    for unit, _, colour in UNITS:
        show(unit, colour, colour, solid)
        show("key_" + unit, colour, 0x303030, solid)
    show("sram", 0xf4f1e8, 0x202020, solid, 2)
    show("fence", 0, 0x101010, hollow, 2)
    show("guide", 0, 0x101010, hollow, 2, 2)
    show("channel", 0, 0x101010, hollow, 1, 1)
    show("label", 0x000000, 0x000000, solid)
    show("legend", 0x000000, 0x000000, solid)
    for mark, _, colour in MARKS:
        style = (colour, colour, solid) if mark == "spare" else (0, colour, hollow, 2)
        show(mark, *style)
        show("key_" + mark, *style)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 20, bottom, die[2] + 20, die[3] + 20))
    height = int(args.width * (die[3] + 20 - bottom) / (die[2] - die[0] + 40))
    view.save_image(args.out, args.width, height)
    if args.small:
        view.save_image(args.small, args.small_width, int(height * args.small_width / args.width))
    print("unit picture: %s (%d SRAMs, fences %s, %d spare clusters, %d revision pairs)"
          % (args.out, len(srams), ", ".join(sorted(fences)), clusters, pairs))


if __name__ == "__main__":
    main()
