#!/usr/bin/env python3
"""Holds a placed DEF of kunming and the layout settings to the floorplan and scan targets."""
import argparse
import csv
import math
import os
import re
import sys

MIN_SEPARATION = 50.0
# the region that holds each unit's cells; mode control shares the voter's guide
UNIT_REGIONS = {"u_cpu0": "u_cpu0", "u_cpu1": "u_cpu1", "u_cpu2": "u_cpu2", "u_voter": "u_voter", "u_mode": "u_voter",
                "u_mem": "u_mem", "u_monitor": "u_monitor", "u_spi": "u_spi", "u_clkrst": "u_clkrst"}
UNIT_SHARE = 0.99
UNIT_SPAN_SLACK = 20.0
CORES = ("u_cpu0", "u_cpu1", "u_cpu2")
CHAIN_REGIONS = ("u_cpu0", "u_cpu0", "u_cpu1", "u_cpu1", "u_cpu2", "u_cpu2", None, None)
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DEF_ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
# (x, y) of the master to (a x + b y, c x + d y) of the placed macro, as in OpenDB
ORIENTATION_MATRIX = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
                      "MX": (1, 0, 0, -1), "MY": (-1, 0, 0, 1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}
SIDE_NORMAL = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
# The specification's floorplan target: 50% utilization at RTL freeze sets the core area. The floorplan
# rounds the core up to whole rows and the die to 10 um.
TARGET_UTILIZATION = 0.50
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.001
MIN_CLUSTERS = {"u_voter": 4, "u_mem": 4, "u_monitor": 4, "u_spi": 4, "u_clkrst": 1}
REPAIR_CELL = r"sg13g2_(buf_|dlygate|inv_)"


def unescape(name):
    return name.replace("\\", "")


def read_settings(flow_dir):
    settings = {}
    text = open(os.path.join(flow_dir, "config.tcl")).read()
    for match in re.finditer(r"^set (\w+) (\{[^{}]*\}|.+?)$", text, re.M):
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_pad_ring(flow_dir):
    ring = {}
    for line in open(os.path.join(flow_dir, "pad_ring.txt")):
        line = line.split("#")[0].split()
        if line:
            edge, slot, name = line
            ring.setdefault(edge, []).append((int(slot), name))
    return {edge: [name for _, name in sorted(pads)] for edge, pads in ring.items()}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use is None or use.group(1) in ("SIGNAL", "CLOCK", "ANALOG"):
                    directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            pins[match.group(1)] = directions
    return pins


def read_binding(path):
    binding = {}
    lines = [line for line in open(path) if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != ["function", "cell", "type", "pin", "old_net", "new_net"]:
        raise ValueError("%s: header %s is not function,cell,type,pin,old_net,new_net" % (path, ",".join(reader.fieldnames or [])))
    for row in reader:
        if None in row or None in row.values():
            raise ValueError("%s: a row of %s does not have six fields" % (path, row.get("cell")))
        cell = binding.setdefault(unescape(row["cell"]), {"type": row["type"], "pins": {}})
        pin = row["pin"]
        if pin in cell["pins"] and cell["pins"][pin] != unescape(row["new_net"]):
            raise ValueError("%s: %s/%s is bound to both %s and %s" % (path, row["cell"], pin, cell["pins"][pin], row["new_net"]))
        if row["type"] != cell["type"]:
            raise ValueError("%s: %s is listed as both %s and %s" % (path, row["cell"], cell["type"], row["type"]))
        cell["pins"][pin] = unescape(row["new_net"])
    return binding


def read_def(path):
    design = {"components": {}, "regions": {}, "groups": {}, "pins": {}, "nets": {}, "special": [], "rows": [],
              "declared": {}, "parsed": {}, "repeated": []}
    text = open(path).read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / dbu, y / dbu, count_x * step_x / dbu, count_y, step_y / dbu))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    design["declared"]["COMPONENTS"] = int(section.group(1))
    for entry in section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        placement = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        component = {"master": match.group(2), "status": None}
        if placement:
            component.update(status=placement.group(1), x=int(placement.group(2)) / dbu,
                             y=int(placement.group(3)) / dbu, orient=placement.group(4))
        design["components"][unescape(match.group(1))] = component
    design["parsed"]["COMPONENTS"] = len(design["components"])

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        points = [int(value) / dbu for value in re.findall(r"-?\d+", re.sub(r"\+.*", "", match.group(2), flags=re.S))]
        boxes = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]
        kind = re.search(r"\+ TYPE (\w+)", match.group(2))
        design["regions"][match.group(1)] = {"boxes": boxes, "type": kind.group(1) if kind else "FENCE"}

    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        region = re.search(r"\+ REGION (\S+)", body)
        members = re.sub(r"\+.*", "", body, flags=re.S).split()
        design["groups"][match.group(1)] = {"region": region.group(1) if region else None,
                                            "members": [unescape(name) for name in members]}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if match and placement:
            design["pins"][unescape(match.group(1))] = (int(placement.group(1)) / dbu, int(placement.group(2)) / dbu)

    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    design["declared"]["NETS"] = int(section.group(1)) if section else 0
    design["parsed"]["NETS"] = 0
    for entry in (section.group(2).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = unescape(match.group(1))
        design["parsed"]["NETS"] += 1
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            key = (unescape(instance), pin)
            if key in design["nets"] and design["nets"][key] != net:
                design["repeated"].append((key[0], pin, design["nets"][key], net))
            design["nets"][key] = net
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design.setdefault("signal_layers", set()).add(layer)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for match in re.finditer(r"(?:ROUTED|NEW) +(\S+) +([1-9]\d*)(?: +\+ +SHAPE +(\S+))? +\( *(-?\d+) +(-?\d+)[^)\n]*\) +\( *(\S+) +(\S+)[^)\n]*\)",
                             section.group(1) if section else ""):
        layer, width, shape, x0, y0, x1, y1 = match.groups()
        if shape == "DRCFILL":
            continue
        x0, y0 = int(x0) / dbu, int(y0) / dbu
        x1 = x0 if x1 == "*" else int(x1) / dbu
        y1 = y0 if y1 == "*" else int(y1) / dbu
        design["special"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return design


def bbox(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def box_distance(a, b):
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, boxes, tolerance=0.01):
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return any(b[0] - tolerance <= center[0] <= b[2] + tolerance and b[1] - tolerance <= center[1] <= b[3] + tolerance
               for b in boxes)


def read_pin_sides(paths):
    sides = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not re.search(r"CLASS\s+BLOCK", body) or not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            votes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) not in ("SIGNAL", "CLOCK"):
                    continue
                for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2)):
                    x0, y0, x1, y1 = (float(value) for value in rect)
                    gaps = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
                    side = min(gaps, key=gaps.get)
                    votes[side] = votes.get(side, 0) + 1
            if votes:
                sides[match.group(1)] = max(votes, key=votes.get)
    return sides


def macro_core(name):
    match = re.match(r"(u_cpu\d)[./]", name)
    return match.group(1) if match else None


def turn(normal, orient):
    a, b, c, d = ORIENTATION_MATRIX[orient]
    return (a * normal[0] + b * normal[1], c * normal[0] + d * normal[1])


# the rectangle between two pin edges that face each other across the channel, with the halo at both ends
def facing_channel(first, first_normal, second, second_normal, gap, halo, tolerance=0.01):
    if first_normal != (-second_normal[0], -second_normal[1]):
        return None
    if first_normal[1]:
        lower, upper = (first, second) if first_normal[1] > 0 else (second, first)
        if abs(upper[1] - lower[3] - gap) > tolerance or min(lower[2], upper[2]) <= max(lower[0], upper[0]):
            return None
        return (min(lower[0], upper[0]) - halo, lower[3], max(lower[2], upper[2]) + halo, upper[1])
    west, east = (first, second) if first_normal[0] > 0 else (second, first)
    if abs(east[0] - west[2] - gap) > tolerance or min(west[3], east[3]) <= max(west[1], east[1]):
        return None
    return (west[2], min(west[1], east[1]) - halo, east[0], max(west[3], east[3]) + halo)


def lef_paths():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram"))
    return [os.path.join(platform, "lef", name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
           [os.path.join(sram, "lef", name) for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--binding", help="spare binding of a metal-only change (CSV)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, whose cells set the core")
    args = parser.parse_args()

    binding = None
    if args.binding:
        try:
            binding = read_binding(args.binding)
        except (OSError, ValueError) as error:
            sys.exit("check_floorplan: %s" % error)

    misses = []
    try:
        settings = read_settings(args.flow)
        ring = read_pad_ring(args.flow)
        sizes = read_lef_sizes(lef_paths())
        design = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        report(["cannot read the inputs: %s" % error])
    for section, count in sorted(design["declared"].items()):
        if design["parsed"].get(section) != count:
            misses.append("the DEF declares %d %s, %d were read" % (count, section, design["parsed"].get(section, 0)))
    components = design["components"]
    for name, component in components.items():
        if component["status"] is None:
            misses.append("%s is not placed" % name)
        elif component["master"] not in sizes:
            misses.append("%s has the unknown master %s" % (name, component["master"]))
    if misses:
        report(misses)
    for instance, pin, first, second in design["repeated"]:
        misses.append("%s/%s is on two nets, %s and %s" % (instance, pin, first, second))
    boxes = {name: bbox(component, sizes) for name, component in components.items()}
    kind = {name: sizes[component["master"]][2] for name, component in components.items()}
    member_of = {}
    for group_name, group in design["groups"].items():
        for member in group["members"]:
            member_of[member] = group_name

    # utilization
    rows = design["rows"]
    macro_boxes = [box for name, box in boxes.items() if kind[name] == "BLOCK"]
    core = (min([r[0] for r in rows] + [b[0] for b in macro_boxes]), min([r[1] for r in rows] + [b[1] for b in macro_boxes]),
            max([r[0] + r[2] for r in rows] + [b[2] for b in macro_boxes]),
            max([r[1] + r[3] * r[4] for r in rows] + [b[3] for b in macro_boxes]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for name, b in boxes.items()
               if kind[name] in ("CORE", "BLOCK") and not re.match(r"sg13g2_(fill|decap)", components[name]["master"]))
    utilization = used / core_area
    for key in ("core_utilization", "spare_reach", "spare_macro_keepout", "place_density"):
        if key not in settings:
            report(misses + ["%s is not set" % key])
    try:
        setting = float(settings["core_utilization"])
        reach = float(settings["spare_reach"])
        keepout = float(settings["spare_macro_keepout"])
        density = float(settings["place_density"])
    except (TypeError, ValueError):
        report(misses + ["core_utilization, spare_reach, spare_macro_keepout or place_density is not a number"])

    # The target holds for the synthesized cells and the macros, as at RTL freeze, and the floorplan
    # sizes the core from them; the spare clusters are placed in that core afterwards. The layout's
    # own utilization, with spares, scan flops, the clock tree and repair cells, is reported beside it.
    synthesized = 0.0
    try:
        for line in open(args.netlist):
            match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) in sizes and sizes[match.group(1)][2] in ("CORE", "BLOCK"):
                width, height, _ = sizes[match.group(1)]
                synthesized += width * height
    except OSError as error:
        report(misses + ["cannot read the netlist: %s" % error])
    if synthesized == 0.0:
        report(misses + ["no cells read from the netlist %s" % args.netlist])
    cluster_area = sum(sizes[master][0] * sizes[master][1] for master in settings["spare_cluster"][1::2])
    spare_area = cluster_area * sum(int(count) for count in settings["spare_clusters"][1::2])
    floorplan = synthesized / core_area
    low, high = TARGET_UTILIZATION - UTILIZATION_BELOW, TARGET_UTILIZATION + UTILIZATION_ABOVE
    print("utilization: floorplan %.3f (synthesized cells and macros %.0f um2), %.3f with the spares (%.0f um2), target %.2f, bounds %.3f to %.3f, setting %s"
          % (floorplan, synthesized, (synthesized + spare_area) / core_area, spare_area, TARGET_UTILIZATION, low, high,
             settings["core_utilization"]))
    print("utilization: layout %.3f of a %.1f x %.1f um core (cells, spares and macros as placed), placement density %s"
          % (utilization, core[2] - core[0], core[3] - core[1], settings["place_density"]))
    if abs(setting - TARGET_UTILIZATION) > 1e-6:
        misses.append("core_utilization is %s, the floorplan target is %.2f" % (settings["core_utilization"], TARGET_UTILIZATION))
    if not low <= floorplan <= high:
        misses.append("floorplan utilization %.3f is outside %.3f to %.3f around the target %.2f"
                      % (floorplan, low, high, TARGET_UTILIZATION))
    if utilization > density:
        misses.append("utilization %.3f is above the placement density %.2f" % (utilization, density))

    # core fences
    fences = {}
    for core_name in CORES:
        region = design["regions"].get(core_name)
        group = design["groups"].get(core_name)
        if region is None or group is None or group["region"] != core_name:
            misses.append("%s has no region with its own group" % core_name)
            continue
        if region["type"] != "FENCE":
            misses.append("%s is a %s region, not an exclusive fence" % (core_name, region["type"]))
        fences[core_name] = region["boxes"]
    for index, first in enumerate(CORES):
        for second in CORES[index + 1:]:
            if first in fences and second in fences:
                distance = min(box_distance(a, b) for a in fences[first] for b in fences[second])
                print("separation: %s to %s %.1f um" % (first, second, distance))
                if distance < MIN_SEPARATION:
                    misses.append("%s and %s are %.1f um apart, less than %.0f" % (first, second, distance, MIN_SEPARATION))
    for name, box in boxes.items():
        if kind[name] not in ("CORE", "BLOCK"):
            continue
        owner = member_of.get(name)
        for core_name, fence in fences.items():
            if owner == core_name and not inside(box, fence):
                misses.append("%s of %s lies outside its fence" % (name, core_name))
            if owner != core_name and inside(box, fence):
                misses.append("%s (%s) lies in the fence of %s" % (name, owner or "no group", core_name))
        named = re.match(r"(u_cpu[0-2])[./]", name)
        if named and kind[name] == "BLOCK" and owner != named.group(1):
            misses.append("macro %s is not in the group of %s" % (name, named.group(1)))

    # every unit held to its fence or guide: the share of its named cells inside, and their span
    unit_cells = {}
    for name, box in boxes.items():
        match = re.match(r"(u_[a-z0-9]+)[./]", name)
        if match and match.group(1) in UNIT_REGIONS and kind[name] == "CORE" \
                and not re.match(r"sg13g2_(fill|decap|antenna)", components[name]["master"]):
            unit_cells.setdefault(match.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    for unit, region_name in UNIT_REGIONS.items():
        centres = unit_cells.get(unit, [])
        if not centres:
            misses.append("%s has no placed cells" % unit)
            continue
        xs = [x for x, _ in centres]
        ys = [y for _, y in centres]
        span = (max(xs) - min(xs), max(ys) - min(ys))
        region = design["regions"].get(region_name)
        if region is None:
            print("unit %-9s %5d cells, no region, span %.0f x %.0f um" % (unit, len(centres), span[0], span[1]))
            misses.append("%s has no fence or guide; its %d cells span %.0f x %.0f um" % (unit, len(centres), span[0], span[1]))
            continue
        outline = (min(b[0] for b in region["boxes"]), min(b[1] for b in region["boxes"]),
                   max(b[2] for b in region["boxes"]), max(b[3] for b in region["boxes"]))
        share = sum(1 for x, y in centres if inside((x, y, x, y), region["boxes"])) / len(centres)
        print("unit %-9s %5d cells in %-9s %.3f inside, span %.0f x %.0f um in a %.0f x %.0f um outline"
              % (unit, len(centres), region_name, share, span[0], span[1], outline[2] - outline[0], outline[3] - outline[1]))
        if share < UNIT_SHARE:
            misses.append("%s has %.1f%% of its cells inside %s, less than %.0f%%" % (unit, 100 * share, region_name, 100 * UNIT_SHARE))
        if span[0] > outline[2] - outline[0] + UNIT_SPAN_SLACK or span[1] > outline[3] - outline[1] + UNIT_SPAN_SLACK:
            misses.append("%s spans %.0f x %.0f um, over the %.0f x %.0f um outline of %s by more than %.0f um"
                          % (unit, span[0], span[1], outline[2] - outline[0], outline[3] - outline[1], region_name, UNIT_SPAN_SLACK))

    # macros and their keep-out
    halo = float(settings["macro_halo"])
    macros = [name for name in boxes if kind[name] == "BLOCK"]
    for name in macros:
        orient = DEF_ORIENTATION.get(components[name]["orient"], components[name]["orient"])
        if orient not in ("R0", "MX"):
            misses.append("macro %s is placed %s, only R0 and MX keep its supply pins upright" % (name, orient))
        if components[name]["status"] not in ("FIXED", "FIRM", "COVER"):
            misses.append("macro %s is not fixed" % name)
        box = boxes[name]
        ring_inside = float(settings["io_length"]) + float(settings["bond_pad_size"]) + float(settings["seal_ring_offset"])
        if min(box[0], box[1]) < ring_inside or max(box[2], box[3]) > design["die"][2] - ring_inside:
            misses.append("macro %s reaches into the pad ring" % name)
        keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        for other in macros:
            if other != name and overlaps(box, boxes[other]):
                misses.append("macros %s and %s overlap" % (name, other))
        for cell, cell_box in boxes.items():
            if kind[cell] == "CORE" and overlaps(cell_box, keep_out):
                misses.append("%s lies in the keep-out of %s" % (cell, name))
    print("macros: %d" % len(macros))
    if len(macros) != 12:
        misses.append("%d macros, not 12" % len(macros))

    # facing pairs and the channels between their pin edges
    pin_sides = read_pin_sides(lef_paths())
    gap = float(settings["pair_channel"])
    channels = []
    masters = sorted({components[name]["master"] for name in macros})
    for master in masters:
        if master not in pin_sides:
            misses.append("no pin edge found for %s in its LEF" % master)
    masters = [master for master in masters if master in pin_sides]
    for core_name in CORES:
        for master in masters:
            members = sorted(name for name in macros if macro_core(name) == core_name and components[name]["master"] == master)
            normals = {name: turn(SIDE_NORMAL[pin_sides[master]], DEF_ORIENTATION.get(components[name]["orient"], "R0"))
                       for name in members}
            paired = set()
            for index, first in enumerate(members):
                for second in members[index + 1:]:
                    rectangle = facing_channel(boxes[first], normals[first], boxes[second], normals[second], gap, halo)
                    if rectangle:
                        channels.append((core_name, first, second, rectangle))
                        paired.update((first, second))
            for name in members:
                if name not in paired:
                    misses.append("macro %s faces no %s of %s across %.0f um" % (name, master, core_name, gap))
    for core_name, first, second, rectangle in channels:
        print("channel: %s and %s, (%.1f %.1f) to (%.1f %.1f)" % ((first, second) + rectangle))

    # Slots: the gaps between two macros that are not a pair, too narrow for a spare cluster (one row
    # of its cells), which keeps spare_macro_keepout from every macro.
    cluster_width = sum(sizes[master][0] for master in settings["spare_cluster"][1::2])
    cluster_height = max(sizes[master][1] for master in settings["spare_cluster"][1::2])
    slots = []
    paired = {frozenset((first, second)) for _, first, second, _ in channels}
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if frozenset((first, second)) in paired:
                continue
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low_edge, high_edge = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                near, far = (a, b) if a[axis] < b[axis] else (b, a)
                width = far[axis] - near[axis + 2]
                if high_edge > low_edge and 0.0 < width < 2.0 * keepout + (cluster_width, cluster_height)[axis]:
                    rectangle = [0.0] * 4
                    rectangle[axis], rectangle[axis + 2] = near[axis + 2], far[axis]
                    rectangle[other], rectangle[other + 2] = low_edge, high_edge
                    slots.append((first, second, tuple(rectangle)))
    for first, second, rectangle in slots:
        print("slot: %s and %s, (%.1f %.1f) to (%.1f %.1f)" % ((first, second) + rectangle))

    # pads: sides and order
    die = design["die"]
    pad_cells = {}
    for name in components:
        if kind[name].startswith("PAD") and components[name]["master"].startswith("sg13g2_IOPad"):
            pad_cells[re.sub(r"[./][^./]+$", "", name)] = name
            pad_cells[name] = name
    for edge, names in ring.items():
        positions = []
        for name in names:
            if name not in pad_cells:
                misses.append("pad %s of the %s edge is missing" % (name, edge))
                continue
            box = boxes[pad_cells[name]]
            gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
            side = min(gaps, key=gaps.get)
            if side != edge:
                misses.append("pad %s is on the %s edge, not the %s edge" % (name, side, edge))
            positions.append(box[0] if edge in ("south", "north") else box[1])
        if positions != sorted(positions):
            misses.append("the pads of the %s edge are not in the order of the table" % edge)
    counted = sum(len(names) for names in ring.values())
    print("pads: %d in the table, %d pad cells placed" % (counted, len(set(pad_cells.values()))))
    if counted != 72 or len(set(pad_cells.values())) != 72:
        misses.append("the ring must hold 72 pads")
    corners = [name for name in components if components[name]["master"] == "sg13g2_Corner"]
    bond_pads = [name for name in components if components[name]["master"].startswith("bondpad")]
    if len(corners) != 4 or len(bond_pads) != 72:
        misses.append("%d corner cells and %d bond pads, not 4 and 72" % (len(corners), len(bond_pads)))

    # routing layers
    low, high = settings["signal_layers"].split("-")
    if LAYER_ORDER.index(high) > LAYER_ORDER.index("Metal5") or LAYER_ORDER.index(low) < 0:
        misses.append("signal layers %s reach above Metal5" % settings["signal_layers"])
    if sorted(settings["supply_layers"]) != ["TopMetal1", "TopMetal2"]:
        misses.append("supply layers are %s, not TopMetal1 and TopMetal2" % settings["supply_layers"])
    for layer in design.get("signal_layers", set()):
        if layer not in LAYER_ORDER[:5]:
            misses.append("a signal net is routed on %s" % layer)
    supply_wires = {}
    sram_boxes = [boxes[name] for name in macros]
    for layer, x0, y0, x1, y1 in design["special"]:
        supply_wires[layer] = supply_wires.get(layer, 0) + 1
        if layer in ("Metal2", "Metal3", "Metal4"):
            misses.append("supply wire on %s at (%.1f %.1f)" % (layer, x0, y0))
        if layer == "Metal5" and not inside((x0, y0, x1, y1), [(b[0] - 10, b[1] - 10, b[2] + 10, b[3] + 10) for b in sram_boxes]):
            misses.append("Metal5 supply wire away from the SRAMs at (%.1f %.1f)" % (x0, y0))
    print("supply wires: %s" % ", ".join("%s %d" % item for item in sorted(supply_wires.items())))
    for layer in ("TopMetal1", "TopMetal2", "Metal5"):
        if supply_wires.get(layer, 0) == 0:
            misses.append("no supply straps on %s" % layer)

    # scan chains
    chains = {}
    if not os.path.exists(args.chains):
        misses.append("no chain list %s" % args.chains)
    else:
        for number, line in enumerate(open(args.chains), 1):
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                    misses.append("line %d of the chain list is not chain, position and flop: %s" % (number, line.strip()))
                    continue
                chains.setdefault(int(fields[0]), []).append((int(fields[1]), unescape(fields[2])))
    print("scan chains: %s" % ", ".join("%d of %d" % (chain, len(members)) for chain, members in sorted(chains.items())))
    if sorted(chains) != list(range(8)):
        misses.append("%d scan chains, not 8" % len(chains))
    nets = design["nets"]
    pins_of = net_pins(design)

    # repair buffers and inverter pairs may sit between two flops of a chain
    def source(net):
        inverted = False
        for _ in range(50):
            drivers = [instance for instance, pin in pins_of.get(net, [])
                       if pin in ("X", "Y") and re.match(REPAIR_CELL, components.get(instance, {}).get("master", ""))]
            if not drivers:
                return None if inverted else net
            inverted ^= components[drivers[0]]["master"].startswith("sg13g2_inv_")
            net = nets.get((drivers[0], "A"))
        return None

    stitched = set()
    following = {}
    for chain, members in sorted(chains.items()):
        members = [name for _, name in sorted(members)]
        region = CHAIN_REGIONS[chain] if chain < 8 else None
        previous = nets.get((pad_cells.get("u_pad_gpio_%d" % chain, ""), "p2c"))
        for before, name in zip([None] + members, members):
            stitched.add(name)
            if before:
                following[before] = (name, "SCD")
            if name not in components:
                misses.append("chain %d names %s, which is not placed" % (chain, name))
                continue
            owner = member_of.get(name)
            home = owner if owner in CORES else None
            if home != region:
                misses.append("chain %d holds %s of %s" % (chain, name, home or "the shared area"))
            if previous is None or source(nets.get((name, "SCD"))) != previous:
                misses.append("chain %d breaks at %s" % (chain, name))
            previous = nets.get((name, "Q"))
        if members and re.search(r"[./]stage1([\[$.]|$)", members[-1]):
            misses.append("chain %d ends on the synchronizer stage %s" % (chain, members[-1]))
        pad_input = nets.get((pad_cells.get("u_pad_gpio_%d" % (chain + 8), ""), "c2p"))
        muxes = [instance for instance, pin in pins_of.get(source(pad_input), []) if pin == "X"]
        if not muxes or source(nets.get((muxes[0], "A1"))) != previous:
            misses.append("chain %d does not reach the test mux of gpio[%d]" % (chain, chain + 8))
        elif members:
            following[members[-1]] = (muxes[0], "A1")
    unstitched = [name for name, component in components.items()
                  if component["master"].startswith("sg13g2_sdf") and name not in stitched]
    if unstitched:
        misses.append("%d scan flops in no chain, such as %s" % (len(unstitched), unstitched[0]))
    # every scan flop, spares included, shifts on scan_en: its SCE reaches the pad's net through
    # buffers and an even number of inverters
    scan_enable = nets.get((pad_cells.get("u_pad_scan_en", ""), "p2c"))
    if scan_enable is None:
        misses.append("no net from the scan_en pad")
    off_enable = [name for name, component in components.items()
                  if component["master"].startswith("sg13g2_sdf") and source(nets.get((name, "SCE"))) != scan_enable]
    if off_enable:
        misses.append("%d scan flops with SCE not on scan_en, such as %s on %s"
                      % (len(off_enable), off_enable[0], nets.get((off_enable[0], "SCE")) or "no net"))
    # full scan: every flop but the reset synchronizer's two is a scan flop
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_df", component["master"]) and not name.startswith("u_clkrst.u_reset_sync.")]
    if plain:
        misses.append("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))
    misses += check_spares(settings, design, boxes, member_of, pad_cells, stitched, binding, macros, channels, following, slots)
    if binding is not None:
        misses += check_binding(binding, design)
    report(misses)


def net_pins(design):
    pins_of = {}
    for (instance, pin), net in design["nets"].items():
        pins_of.setdefault(net, []).append((instance, pin))
    for instance, pin, first, _ in design["repeated"]:
        pins_of.setdefault(first, []).append((instance, pin))
    return pins_of


def within(box, boxes, tolerance=0.001):
    return any(b[0] - tolerance <= box[0] and box[2] <= b[2] + tolerance and b[1] - tolerance <= box[1]
               and box[3] <= b[3] + tolerance for b in boxes)


def check_binding(binding, design):
    misses = []
    components = design["components"]
    nets = design["nets"]
    spares = [cell for cell in binding if re.match(r"u_[a-z0-9]+[./]spare_\d\d[./]", cell)]
    print("binding: %d pins of %d cells, %d of them spares" % (sum(len(cell["pins"]) for cell in binding.values()),
                                                               len(binding), len(spares)))
    for name, cell in sorted(binding.items()):
        if name not in components:
            misses.append("binding names %s, which is not in the DEF" % name)
            continue
        if components[name]["master"] != cell["type"]:
            misses.append("binding takes %s for a %s, the DEF has a %s" % (name, cell["type"], components[name]["master"]))
        for pin, net in sorted(cell["pins"].items()):
            if (nets.get((name, pin)) or "") != net:
                misses.append("%s/%s is on %s, not on %s of the binding"
                              % (name, pin, nets.get((name, pin)) or "no net", net or "no net"))
    return misses


def check_spares(settings, design, boxes, member_of, pad_cells, stitched, binding=None, macros=(), channels=(), following=None,
                 slots=()):
    reach = float(settings["spare_reach"])
    keepout = float(settings["spare_macro_keepout"])
    misses = []
    components = design["components"]
    nets = design["nets"]
    pins = read_lef_pins(lef_paths()[:1])
    pins_of = net_pins(design)
    keys = settings["spare_cluster"][0::2]
    cell_of = dict(zip(keys, settings["spare_cluster"][1::2]))
    cluster_count = {unit: int(count) for unit, count in zip(settings["spare_clusters"][0::2], settings["spare_clusters"][1::2])}

    def unit_of(name):
        match = re.match(r"(u_[a-z0-9]+)[./]", name)
        return UNIT_REGIONS.get(match.group(1)) if match else None

    # the net at the top of a buffer tree, and whether an odd number of inverters lies between
    def tree_root(net):
        inverted = False
        for _ in range(50):
            drivers = [instance for instance, pin in pins_of.get(net, [])
                       if pin in ("X", "Y") and re.match(r"sg13g2_(buf_|clkbuf_|inv_|clkinv_|dlygate)",
                                                         components.get(instance, {}).get("master", ""))]
            if not drivers:
                return net, inverted
            inverted ^= "inv_" in components[drivers[0]]["master"]
            net = nets.get((drivers[0], "A"))
        return None, inverted

    def tied(net):
        return any(components.get(instance, {}).get("master", "").startswith("sg13g2_tie") for instance, _ in pins_of.get(net, []))

    # pins that a binding moves are checked against it, the rest stay as for an unused spare
    def bound(name, pin):
        return binding is not None and pin in binding.get(name, {}).get("pins", {})

    def unlisted(name):
        if binding is None:
            return ""
        return " (pin not in the binding)" if name in binding else " (spare not in the binding)"

    # clusters by name
    clusters = {}
    for name in components:
        match = re.match(r"(u_[a-z0-9]+)[./]spare_(\d\d)[./](\S+)$", name)
        if match and match.group(3) in cell_of:
            clusters.setdefault((match.group(1), int(match.group(2))), {})[match.group(3)] = name
        elif match:
            misses.append("%s (%s) is named as a spare but is no cell of spare_cluster" % (name, components[name]["master"]))
    spares = {name for cells in clusters.values() for name in cells.values()}
    for unit in sorted({unit for unit, _ in clusters} - set(cluster_count)):
        misses.append("%s holds spare cells but no clusters are set for it" % unit)

    # counts by unit and cell type
    by_type = {}
    for master in cell_of.values():
        by_type[master] = by_type.get(master, 0) + 1
    for unit, count in cluster_count.items():
        numbers = sorted(number for owner, number in clusters if owner == unit)
        if numbers != list(range(count)):
            misses.append("%s has the spare clusters %s, not 00 to %02d" % (unit, " ".join("%02d" % n for n in numbers) or "(none)", count - 1))
        found = {}
        for (owner, _), cells in clusters.items():
            for name in cells.values():
                if owner == unit:
                    found[components[name]["master"]] = found.get(components[name]["master"], 0) + 1
        for master in sorted(set(by_type) | set(found)):
            if found.get(master, 0) != count * by_type.get(master, 0):
                misses.append("%s has %d spare %s, not %d" % (unit, found.get(master, 0), master, count * by_type.get(master, 0)))
    for unit, least in MIN_CLUSTERS.items():
        found = len({number for owner, number in clusters if owner == unit})
        if cluster_count.get(unit, 0) < least:
            misses.append("spare_clusters sets %d for %s, fewer than %d" % (cluster_count.get(unit, 0), unit, least))
        if found < least:
            misses.append("%s has %d spare clusters, fewer than %d" % (unit, found, least))
    for (unit, number), cells in sorted(clusters.items()):
        cluster = "%s.spare_%02d" % (unit, number)
        for key in keys:
            if key not in cells:
                misses.append("%s has no %s" % (cluster, key))
            elif components[cells[key]]["master"] != cell_of[key]:
                misses.append("%s is a %s, not %s" % (cells[key], components[cells[key]]["master"], cell_of[key]))

    # place: one row, abutting in order, fixed, inside the unit's fence or guide
    fences = {name: region["boxes"] for name, region in design["regions"].items() if name in CORES}
    outlines = {}
    for (unit, number), cells in sorted(clusters.items()):
        cluster = "%s.spare_%02d" % (unit, number)
        region_name = UNIT_REGIONS.get(unit)
        names = [cells[key] for key in keys if key in cells]
        if not names or region_name is None:
            continue
        cell_boxes = [boxes[name] for name in names]
        outlines[(unit, number)] = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                                    max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
        loose = [name for name in names if components[name]["status"] != "FIXED"]
        if loose:
            misses.append("%s has %d cells that are not FIXED, such as %s" % (cluster, len(loose), loose[0]))
        if len({components[name]["y"] for name in names}) > 1:
            misses.append("%s stands in %d rows" % (cluster, len({components[name]["y"] for name in names})))
        else:
            y = components[names[0]]["y"]
            if not any(abs(row[1] - y) < 0.001 and row[0] - 0.001 <= outlines[(unit, number)][0]
                       and outlines[(unit, number)][2] <= row[0] + row[2] + 0.001 for row in design["rows"]):
                misses.append("%s at y = %.2f um is not on a row" % (cluster, y))
        ordered = sorted(names, key=lambda name: boxes[name][0])
        if ordered != names:
            misses.append("%s is not in the order of spare_cluster" % cluster)
        for left, right in zip(ordered, ordered[1:]):
            if abs(boxes[right][0] - boxes[left][2]) > 0.001:
                misses.append("%s leaves %.2f um between %s and %s" % (cluster, boxes[right][0] - boxes[left][2], left, right))
        region = design["regions"].get(region_name)
        outside = [name for name in names if region is None or not within(boxes[name], region["boxes"])]
        if outside:
            misses.append("%s has %d cells outside %s, such as %s" % (cluster, len(outside), region_name, outside[0]))
        strays = [name for name in names if member_of.get(name) != region_name]
        if strays:
            misses.append("%s has %d cells outside the group %s, such as %s" % (cluster, len(strays), region_name, strays[0]))
        for core_name, fence in fences.items():
            if core_name != region_name and any(overlaps(boxes[name], b) for name in names for b in fence):
                misses.append("%s of %s lies in the fence of %s" % (cluster, region_name, core_name))
        for _, first, second, rectangle in channels:
            if overlaps(outlines[(unit, number)], rectangle):
                misses.append("%s lies in the channel between %s and %s" % (cluster, first, second))
        for macro in macros:
            distance = box_distance(outlines[(unit, number)], boxes[macro])
            if distance < keepout - 0.001:
                misses.append("%s is %.1f um from %s, less than %.0f um" % (cluster, distance, macro, keepout))

    # ties
    fanout = int(settings["spare_tie_fanout"])
    for (unit, number), cells in sorted(clusters.items()):
        cluster = "%s.spare_%02d" % (unit, number)
        tie_nets = {nets.get((cells[key], "L_LO")) for key in keys
                    if key in cells and cell_of[key] == "sg13g2_tielo"} - {None}
        for key in keys:
            master = cell_of[key]
            if key not in cells or master == "sg13g2_tielo" or master.startswith("sg13g2_sdf"):
                continue
            for pin, direction in sorted(pins.get(master, {}).items()):
                if bound(cells[key], pin):
                    continue
                net = nets.get((cells[key], pin))
                if direction == "INPUT" and net not in tie_nets:
                    misses.append("%s/%s is on %s, not on a tie of %s%s"
                                  % (cells[key], pin, net or "no net", cluster, unlisted(cells[key])))
        for net in sorted(tie_nets):
            loads = [(instance, pin) for instance, pin in pins_of[net] if pin != "L_LO"]
            if len(loads) > fanout:
                misses.append("tie net %s holds %d pins, more than %d" % (net, len(loads), fanout))
            foreign = [instance for instance, _ in loads if instance not in cells.values()]
            if foreign:
                misses.append("tie net %s reaches %s outside %s" % (net, foreign[0], cluster))

    # every output of a gate that no binding uses stands alone on its net, whatever its inputs
    for (unit, number), cells in sorted(clusters.items()):
        for name in sorted(cells.values()):
            master = components[name]["master"]
            if master.startswith("sg13g2_tie") or master.startswith("sg13g2_sdf"):
                continue
            for pin, direction in sorted(pins.get(master, {}).items()):
                net = nets.get((name, pin))
                if direction != "OUTPUT" or net is None or bound(name, pin):
                    continue
                others = [(instance, other) for instance, other in pins_of.get(net, []) if (instance, other) != (name, pin)]
                if others:
                    misses.append("spare %s has %s on %s with %d other pins, such as %s/%s%s"
                                  % (name, pin, net, len(others), others[0][0], others[0][1], unlisted(name)))

    # pins on the net of a spare flop's Q other than its own D, its chain successor's SCD and the
    # repair cells between them
    def stray_loads(name):
        allowed = {(name, "Q"), (name, "D")}
        if following and name in following:
            allowed.add(following[name])
        found = []
        seen = set()
        queue = [nets.get((name, "Q"))]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in pins_of.get(net, []):
                if (instance, pin) in allowed:
                    continue
                if pin == "A" and re.match(REPAIR_CELL, components.get(instance, {}).get("master", "")):
                    allowed.update({(instance, "X"), (instance, "Y")})
                    queue += [nets.get((instance, "X")), nets.get((instance, "Y"))]
                    continue
                found.append((instance, pin, net))
        return found

    # flip-flops: chain, own hold loop, clock and reset
    clock_net = nets.get((pad_cells.get("u_pad_clk", ""), "p2c"))
    resets = {}
    for name, component in components.items():
        unit = unit_of(name)
        if unit and name not in spares and re.match(r"sg13g2_s?df", component["master"]):
            net = nets.get((name, "RESET_B"))
            root = tree_root(net)
            if net and not tied(root[0]):
                resets.setdefault(unit, {})
                resets[unit][root] = resets[unit].get(root, 0) + 1
    for (unit, number), cells in sorted(clusters.items()):
        region_name = UNIT_REGIONS.get(unit)
        reset = max(resets[region_name], key=resets[region_name].get) if resets.get(region_name) else None
        for key in keys:
            if key not in cells or not cell_of[key].startswith("sg13g2_sdf"):
                continue
            name = cells[key]
            if name not in stitched:
                misses.append("spare flop %s is on no scan chain" % name)
            if not bound(name, "D") and (nets.get((name, "D")) is None or nets.get((name, "D")) != nets.get((name, "Q"))):
                misses.append("spare flop %s has D on %s, not on its own Q%s"
                              % (name, nets.get((name, "D")) or "no net", unlisted(name)))
            if not bound(name, "Q"):
                for instance, pin, net in stray_loads(name):
                    through = "" if net == nets.get((name, "Q")) else " through %s" % net
                    misses.append("spare flop %s has Q on %s, which also reaches %s/%s%s%s"
                                  % (name, nets.get((name, "Q")), instance, pin, through, unlisted(name)))
            if not bound(name, "CLK") and (clock_net is None or tree_root(nets.get((name, "CLK"))) != (clock_net, False)):
                misses.append("spare flop %s has CLK on %s, not on the clock tree of clk" % (name, nets.get((name, "CLK"))))
            root = tree_root(nets.get((name, "RESET_B")))
            if not bound(name, "RESET_B") and (reset is None or root != reset):
                misses.append("spare flop %s has RESET_B on %s%s, not on the reset of %s (%s)"
                              % (name, nets.get((name, "RESET_B")) or "no net", ", a tie" if tied(root[0]) else "",
                                 region_name, reset[0] if reset else "none found"))

    # report by unit
    def logic_of(region_name):
        return [name for name in components if unit_of(name) == region_name and name not in spares
                and components[name]["status"] is not None and components[name]["master"] in pins
                and not re.match(r"sg13g2_(fill|decap|antenna)", components[name]["master"])]

    for unit, count in cluster_count.items():
        placed = [outline for (owner, _), outline in outlines.items() if owner == unit]
        spare_cells = sum(len(cells) for (owner, _), cells in clusters.items() if owner == unit)
        logic = logic_of(UNIT_REGIONS.get(unit))
        print("spares %-9s %2d clusters, %4d cells beside %5d logic cells (%.1f%%)"
              % (unit, len(placed), spare_cells, len(logic), 100.0 * spare_cells / max(len(logic), 1)))

    # registers near their own unit's clusters, except in the channels of the SRAM pairs and in the
    # slots between macro ends, where no cluster can stand
    rectangles = [rectangle for _, _, _, rectangle in channels] + [rectangle for _, _, rectangle in slots]
    for region_name in dict.fromkeys(UNIT_REGIONS.values()):
        registers = [name for name in logic_of(region_name) if re.match(r"sg13g2_\w*df", components[name]["master"])]
        placed = [outline for (owner, _), outline in outlines.items() if owner == region_name]
        if registers and not placed:
            misses.append("%s has %d registers and no spare cluster" % (region_name, len(registers)))
            continue
        in_channels = []
        farthest = (0.0, "")
        beyond = []
        for name in registers:
            distance = min(box_distance(boxes[name], outline) for outline in placed)
            if inside(boxes[name], rectangles, tolerance=0.0):
                in_channels.append((name, distance))
                continue
            farthest = max(farthest, (distance, name))
            if distance > reach:
                beyond.append(name)
        print("registers %-9s %5d, %3d in channels or slots, farthest outside them %.1f um (%s)"
              % (region_name, len(registers), len(in_channels), farthest[0], farthest[1] or "none outside"))
        for name, distance in sorted(in_channels):
            print("registers %-9s in a channel or slot: %s %.1f um" % (region_name, name, distance))
        if beyond:
            misses.append("%s has %d registers outside the channels and slots farther than %.0f um from its clusters, such as %s at %.1f um"
                          % (region_name, len(beyond), reach, farthest[1], farthest[0]))
    return misses


def report(misses):
    for miss in misses[:50]:
        print("MISS %s" % miss)
    if len(misses) > 50:
        print("MISS ... and %d more" % (len(misses) - 50))
    print("check_floorplan: %s (%d misses)" % ("FAIL" if misses else "PASS", len(misses)))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
