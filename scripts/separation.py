#!/usr/bin/env python3
"""Distance between the three core regions of kunming, and where each bus's pipeline registers sit."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import bbox, box_distance, inside, lef_paths, read_def, read_lef_sizes

MIN_SEPARATION = 50.0
CORES = ("u_cpu0", "u_cpu1", "u_cpu2")

# register names of each bus, by the unit that holds them; fill words go from the memory port's
# registers straight to the SRAM write pins, so the fill bus has no register in the core
BUSES = [
    ("retire registers", r"^u_cpu[0-2][./].*retire"),
    ("voter input registers", r"^u_voter[./].*(input_bundle|retire_in)"),
    ("verdict registers, voter", r"^u_voter[./].*verdict"),
    ("verdict registers, core", r"^u_cpu[0-2][./].*verdict"),
    ("fill bus registers, memory port", r"^u_mem[./].*fill"),
    ("store bus registers, memory port", r"^u_mem[./].*(store|sq_)"),
    ("store bus registers, core", r"^u_cpu[0-2][./]u_store_queue[./]"),
]


def place_of(box, regions):
    for name, region in regions.items():
        if inside(box, region["boxes"]):
            return name
    return "channel and gaps"


def closest_cells(first, second, cell=130.0):
    """Least distance between two sets of boxes, by a grid of buckets."""
    buckets = {}
    for box in second:
        for gx in range(int(box[0] // cell), int(box[2] // cell) + 1):
            for gy in range(int(box[1] // cell), int(box[3] // cell) + 1):
                buckets.setdefault((gx, gy), []).append(box)
    best = math.inf
    for box in first:
        for gx in range(int(box[0] // cell) - 1, int(box[2] // cell) + 2):
            for gy in range(int(box[1] // cell) - 1, int(box[3] // cell) + 2):
                for other in buckets.get((gx, gy), []):
                    best = min(best, box_distance(box, other))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    misses = []
    design = read_def(args.def_file)
    sizes = read_lef_sizes(lef_paths())
    components = {name: c for name, c in design["components"].items()
                  if c["status"] and c["master"] in sizes and sizes[c["master"]][2] in ("CORE", "BLOCK")}
    boxes = {name: bbox(c, sizes) for name, c in components.items()}
    member_of = {}
    for group_name, group in design["groups"].items():
        for member in group["members"]:
            member_of[member] = group_name
    fences = {name: region for name, region in design["regions"].items() if name in CORES}
    if sorted(fences) != list(CORES):
        misses.append("the DEF holds the regions %s, not the three cores" % sorted(fences))

    # regions and their cells
    print("%-8s %-8s %12s %12s" % ("region", "region", "fence (um)", "cells (um)"))
    for index, first in enumerate(CORES):
        for second in CORES[index + 1:]:
            if first not in fences or second not in fences:
                continue
            fence_distance = min(box_distance(a, b) for a in fences[first]["boxes"] for b in fences[second]["boxes"])
            cell_distance = closest_cells([boxes[n] for n in boxes if member_of.get(n) == first],
                                          [boxes[n] for n in boxes if member_of.get(n) == second])
            cells = "%.1f" % cell_distance if cell_distance < math.inf else "over 130"
            print("%-8s %-8s %12.1f %12s" % (first, second, fence_distance, cells))
            if min(fence_distance, cell_distance) < MIN_SEPARATION:
                misses.append("%s and %s are %.1f um apart" % (first, second, min(fence_distance, cell_distance)))

    # registers: a core's own stay in its region, and no other register enters a core region
    registers = [name for name, c in components.items() if re.match(r"sg13g2_(s?df|dll)", c["master"])]
    for name in registers:
        where = place_of(boxes[name], fences)
        owner = re.match(r"(u_cpu[0-2])[./]", name)
        owner = owner.group(1) if owner else None
        if where in CORES and where != owner:
            misses.append("%s of %s sits in the region of %s" % (name, owner or "the shared units", where))
        if owner and where != owner:
            misses.append("%s sits outside the region of %s" % (name, owner))

    # bus registers by place
    print()
    print("%-34s %6s  %s" % ("bus", "flops", "places"))
    for bus, pattern in BUSES:
        places = {}
        for name in registers:
            if re.search(pattern, name):
                where = place_of(boxes[name], design["regions"])
                places[where] = places.get(where, 0) + 1
        count = sum(places.values())
        text = ", ".join("%s %d" % item for item in sorted(places.items())) or "none found"
        print("%-34s %6d  %s" % (bus, count, text))
        if count == 0:
            misses.append("no register matches the %s" % bus)

    for miss in misses[:40]:
        print("MISS %s" % miss)
    print("separation: %s (%d misses, %d registers)" % ("FAIL" if misses else "PASS", len(misses), len(registers)))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
