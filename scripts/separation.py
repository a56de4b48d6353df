#!/usr/bin/env python3
"""Distance between the three core regions of kunming, and where each bus's pipeline registers sit."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bus_plan import resolve, stage_list, unit_of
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


def core_of(name, member_of):
    """The core that owns a cell, by its name or by the group that holds it."""
    match = re.match(r"(u_cpu[0-2])[./]", name)
    if match:
        return match.group(1)
    group = member_of.get(name)
    return group if group in CORES else None


def routed_buses(components, boxes, fences, regions):
    """Where each core's bus registers sit, by the stages of the bus plan, and the misses."""
    misses = []
    registers = sorted(name for name, c in components.items() if re.match(r"sg13g2_(s?df|dll)", c["master"]))
    print()
    print("%-9s %-7s %6s  %s" % ("bus", "core", "flops", "places (unit in region)"))
    for stage in stage_list():
        if stage["kind"] == "group":
            continue
        owner = stage["owner"]
        names = resolve(stage["launch"], registers) + resolve(stage["capture"], registers)
        places = {}
        for name in names:
            where = place_of(boxes[name], fences)
            if where == "channel and gaps":
                where = place_of(boxes[name], regions)
            unit = unit_of(name)
            places[(unit, where)] = places.get((unit, where), 0) + 1
            if where in CORES and where != (unit if unit in CORES else owner):
                misses.append("%s of the bus %s sits in the region of %s" % (name, stage["name"], where))
        text = ", ".join("%s in %s %d" % (unit, where, count) for (unit, where), count in sorted(places.items()))
        print("%-9s %-7s %6d  %s" % (stage["name"], owner or "shared", len(names), text or "none found"))
        if not names:
            misses.append("no register matches the bus %s" % stage["name"])
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: cells by owner, SRAMs included, bus registers by stage")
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

    # cells of each core: at placement the fence groups, after routing every cell the core owns,
    # SRAMs too, and no filler or decap
    if args.routed:
        owned = {core: [] for core in CORES}
        for name, c in components.items():
            core = core_of(name, member_of)
            if core and not re.match(r"sg13g2_(fill|decap)", c["master"]):
                owned[core].append(boxes[name])
    else:
        owned = {core: [boxes[n] for n in boxes if member_of.get(n) == core] for core in CORES}

    # regions and their cells
    cells_title = "cells, SRAMs (um)" if args.routed else "cells (um)"
    print("%-8s %-8s %12s %12s" % ("region", "region", "fence (um)", cells_title))
    for index, first in enumerate(CORES):
        for second in CORES[index + 1:]:
            if first not in fences or second not in fences:
                continue
            fence_distance = min(box_distance(a, b) for a in fences[first]["boxes"] for b in fences[second]["boxes"])
            cell_distance = closest_cells(owned[first], owned[second])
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

    if args.routed:
        misses += routed_buses(components, boxes, fences, design["regions"])
    else:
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
