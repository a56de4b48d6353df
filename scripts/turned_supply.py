#!/usr/bin/env python3
"""Supply pins of the turned tag macros that a via stack of their own net reaches.

A pin counts as reached when a Metal4-to-Metal5 via and a Metal5-to-TopMetal1 via of the pin's net
stand on the same point inside the pin's bar.
"""
import argparse
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}


def supply_pins(lef_path, macro):
    text = open(lef_path).read()
    body = re.search(r"MACRO %s\b(.*?)END %s" % (macro, macro), text, re.S)
    if not body:
        sys.exit("turned_supply: no macro %s in %s" % (macro, lef_path))
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1)).groups())
    pins = []
    for name, pin in re.findall(r"PIN (\S+)(.*?)END \1", body.group(1), re.S):
        if name not in NETS:
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)", pin):
            if layer != "Metal4":
                continue
            for rect in re.findall(r"RECT ([^;]+);", rects):
                pins.append((name, tuple(float(v) for v in rect.split())))
    return width, height, pins


def place(rect, x, y, orient, width, height):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    if orient == "R90":
        corners = [(height - b, a) for a, b in corners]
    elif orient == "R270":
        corners = [(b, width - a) for a, b in corners]
    elif orient != "R0":
        raise ValueError("orientation %s is not a turned tag's" % orient)
    xs = [a for a, _ in corners]
    ys = [b for _, b in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the tag macro's LEF")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_64x64_c2_bm_bist")
    args = parser.parse_args()

    width, height, pins = supply_pins(args.lef, args.macro)
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    turned = []
    for name, x, y, orient in re.findall(r"- (\S+) %s \+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)" % args.macro, text):
        if ORIENT[orient] in ("R90", "R270"):
            turned.append((name, float(x) / units, float(y) / units, ORIENT[orient]))
    if not turned:
        sys.exit("turned_supply: no turned %s in %s" % (args.macro, args.def_path))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("turned_supply: no SPECIALNETS in %s" % args.def_path)
    vias = {"VDD": {}, "VSS": {}}
    for block in special.group(1).split("\n    - ")[0:]:
        block = block.strip().lstrip("- ")
        net = block.split()[0] if block else ""
        if net not in vias:
            continue
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (via[45]_[56]_\S+)", block):
            key = via.split("_")[0]
            vias[net].setdefault(key, set()).add((float(x) / units, float(y) / units))

    missed = 0
    for name, x, y, orient in sorted(turned):
        counts = {}
        for pin, rect in pins:
            box = place(rect, x, y, orient, width, height)
            net = NETS[pin]
            stacks = [point for point in vias[net].get("via4", set())
                      if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] and point in vias[net].get("via5", set())]
            reached, total = counts.get(pin, (0, 0))
            counts[pin] = (reached + (1 if stacks else 0), total + 1)
            if not stacks:
                missed += 1
                print("MISS %s %s bar at (%.2f %.2f %.2f %.2f) has no via stack of %s" % (name, pin, *box, net))
        reached = sum(r for r, _ in counts.values())
        total = sum(t for _, t in counts.values())
        print("turned_supply: %-32s %s %3d of %3d supply pins reached (%s)" % (
            name, orient, reached, total, ", ".join("%s %d/%d" % (pin, r, t) for pin, (r, t) in sorted(counts.items()))))
    print("turned_supply: %s (%d turned macros, %d pins without a via stack)" % ("FAIL" if missed else "PASS", len(turned), missed))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
