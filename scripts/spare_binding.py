#!/usr/bin/env python3
"""Binding of a metal-only change's logic to the spare cells of one unit.

Each gate and register of the change's logic takes an unused spare of its type in the unit's
clusters, nearest to the nets that it joins, and the binding lists every pin whose net changes.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes, read_settings, lef_paths  # noqa: E402

FLOP = "sg13g2_sdfrbpq_1"
INPUT_PINS = {"A", "B", "C", "D", "A1", "A2", "B1", "B2", "A_N", "B_N"}


def read_logic(path):
    logic = {"taps": {}, "flops": [], "gates": [], "moves": [], "swaps": [], "avoid": set()}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "tap":
                name, net = words[1:]
                logic["taps"][name] = net
            elif kind == "flop":
                pins = dict(word.split("=", 1) for word in words[1:])
                if set(pins) != {"D", "Q"}:
                    raise ValueError("a flop names D and Q alone")
                logic["flops"].append(pins)
            elif kind == "gate":
                pins = dict(word.split("=", 1) for word in words[2:])
                logic["gates"].append((words[1], pins))
            elif kind == "move":
                instance, pin, name = words[1:]
                logic["moves"].append((instance, pin, name))
            elif kind == "avoid":
                logic["avoid"].add(words[1])
            elif kind == "swap":
                first, first_pin, second, second_pin = words[1:]
                logic["swaps"].append(((first, first_pin), (second, second_pin)))
            else:
                raise ValueError(f"unknown statement {kind}")
        except ValueError as error:
            sys.exit(f"{path}:{number}: {error}")
    return logic


def cluster_centre(unit, components, centre):
    spare_name = re.compile(re.escape(unit) + r"\.spare_\d\d\.")
    points = [centre(name) for name in components if spare_name.match(name)]
    if not points:
        sys.exit(f"no spare clusters of {unit} in the DEF")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def trial_clusters(unit, components, settings):
    counts = settings.get("spare_clusters", [])
    counts = dict(zip(counts[0::2], counts[1::2]))
    spare_name = re.compile(re.escape(unit) + r"\.(spare_\d\d)\.")
    clusters = {spare_name.match(name).group(1) for name in components if spare_name.match(name)}
    if str(len(clusters)) != counts.get(unit):
        sys.exit(f"the DEF has {len(clusters)} clusters of {unit}, the settings {counts.get(unit, 'none')}")
    print(f"{len(clusters)} clusters of {unit} in the DEF, as the settings give")


def trial_skips(logic, components, net_of_pin, skipped):
    kept = []
    for instance, pin, name in logic["moves"]:
        if (instance, pin) in net_of_pin:
            kept.append((instance, pin, name))
        else:
            skipped.append(f"move {instance} {pin} {name}: no pin {instance}/{pin} on a net of the DEF")
    logic["moves"] = kept
    kept = []
    for pair in logic["swaps"]:
        absent = [f"{instance}/{pin}" for instance, pin in pair if (instance, pin) not in net_of_pin]
        if absent:
            skipped.append(f"swap {' '.join(' '.join(side) for side in pair)}: no {', '.join(absent)} on a net of the DEF")
        else:
            kept.append(pair)
    logic["swaps"] = kept
    for name in sorted(logic["avoid"]):
        if name not in components:
            skipped.append(f"avoid {name}: no such cell in the DEF")
    logic["avoid"] = {name for name in logic["avoid"] if name in components}


def write_trial(args, logic, items, binding, cost, taps, net_of_pin, pins_of_net, components, fallback, skipped, free):
    absent = sorted(name for name, net in taps.items() if net not in pins_of_net)
    bound = sum(1 for cell in binding if cell)

    net_of = dict(taps)
    for index, (master, pins) in enumerate(items):
        for pin, name in pins.items():
            if pin in INPUT_PINS:
                continue
            if master == FLOP and binding[index]:
                net_of[name] = net_of_pin[(binding[index], "Q")]
            else:
                net_of[name] = f"{args.unit}.{args.prefix}_{name}"
    place_of = {name: "fallback" if name in absent else "tap" for name in taps}
    rows = []
    for index, (master, pins) in enumerate(items):
        cell = binding[index] or ""
        for pin, name in sorted(pins.items()):
            rows.append((name, cell, master, pin, net_of_pin.get((cell, pin), ""), net_of[name], place_of.get(name, "")))
    for instance, pin, name in logic["moves"]:
        rows.append((name, instance, components[instance]["master"], pin, net_of_pin[(instance, pin)], net_of[name], "move"))
    for (first, first_pin), (second, second_pin) in logic["swaps"]:
        first_net, second_net = net_of_pin[(first, first_pin)], net_of_pin[(second, second_pin)]
        rows.append(("swap", first, components[first]["master"], first_pin, first_net, second_net, "swap"))
        rows.append(("swap", second, components[second]["master"], second_pin, second_net, first_net, "swap"))

    # The seventh column keeps the binding reader of the metal-only stage from taking this file.
    with open(args.out, "w") as out:
        out.write(f"# trial binding by scripts/spare_binding.py --trial from {args.logic} and {args.def_path}\n")
        out.write("# never an input of the metal-only stage: the layout and its nets are not the release's\n")
        out.write(f"# {bound} of {len(items)} gates and flops bound to spares of {args.unit}\n")
        out.write("function,cell,type,pin,old_net,new_net,place\n")
        for row in rows:
            out.write(",".join(row) + "\n")

    print("unused spares by type: " + ", ".join(f"{master} {len(cells)}" for master, cells in sorted(free.items())))
    if absent:
        print(f"tapped nets absent from the DEF, placed at the centre of {args.unit}'s spares "
              f"({fallback[0]:.1f}, {fallback[1]:.1f}) um: " + ", ".join(f"{name} ({taps[name]})" for name in absent))
    present = sorted(name for name in taps if name not in absent)
    if present:
        print("tapped nets found by name: " + ", ".join(f"{name} ({taps[name]})" for name in present))
    generated = [taps[name] for name in present if re.search(r"(^net\d+|\._\d+_)$", taps[name])]
    if generated:
        print("note: " + ", ".join(generated) + " are names given by synthesis or the layout, which another netlist "
              "gives to other signals, so their distances mean little there")
    for line in skipped:
        print(f"skipped: {line}")
    print()
    print(f"{'':5} {'cell type':18} {'spare':28} {'distance':>10}  {'basis':8} pins")
    for index, (master, pins) in enumerate(items):
        kind = "flop" if index < len(logic["flops"]) else "gate"
        cell = binding[index]
        distance = f"{cost(index, cell):7.1f} um" if cell else "--"
        basis = "fallback" if any(name in absent for name in pins.values()) else "nets"
        print(f"{kind:5} {master:18} {cell or 'none':28} {distance:>10}  {basis:8} "
              + " ".join(f"{pin}={name}" for pin, name in sorted(pins.items())))
    print(f"{bound} of {len(items)} gates and flops bound, {len(skipped)} statements skipped")
    if bound < len(items):
        missing = collections.Counter(master for (master, _), cell in zip(items, binding) if not cell)
        sys.exit("no unused spare left for " + ", ".join(f"{count} {master}" for master, count in sorted(missing.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True, help="the change's logic in the clusters' cell types")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    parser.add_argument("--flow", default="flow", help="layout settings (spare_cluster)")
    parser.add_argument("--unit", required=True, help="unit whose clusters serve the change")
    parser.add_argument("--prefix", required=True, help="prefix of the new nets' names")
    parser.add_argument("--cones", help="cone report: its changed pins and new registers must be the logic's")
    parser.add_argument("--out", required=True, help="binding (CSV)")
    parser.add_argument("--trial", action="store_true",
                        help="bind on another layout of the unit, whose nets and cells may differ; not for the metal-only stage")
    args = parser.parse_args()
    if args.trial and args.cones:
        parser.error("--cones belongs to a binding on the release, not to --trial")

    logic = read_logic(args.logic)
    design = read_def(args.def_path)
    components = design["components"]
    sizes = read_lef_sizes(lef_paths())
    settings = read_settings(args.flow)
    cell_of = dict(zip(settings["spare_cluster"][0::2], settings["spare_cluster"][1::2]))

    pins_of_net = collections.defaultdict(list)
    net_of_pin = design["nets"]
    for (instance, pin), net in net_of_pin.items():
        pins_of_net[net].append((instance, pin))

    def centre(instance):
        component = components[instance]
        width, height, _ = sizes[component["master"]]
        return (component["x"] + width / 2, component["y"] + height / 2)

    # In a trial, statements that name cells or nets absent from the DEF are left out, and a tapped
    # net that is absent stands at the centre of the unit's clusters.
    skipped = []
    if args.trial:
        print(f"trial binding of {args.logic} on {args.def_path}, never for the metal-only stage")
        trial_clusters(args.unit, components, settings)
        trial_skips(logic, components, net_of_pin, skipped)

    # unused spares of the unit, by type
    spare_name = re.compile(re.escape(args.unit) + r"\.spare_(\d\d)\.(\w+)$")
    free = collections.defaultdict(list)
    for name in sorted(components):
        match = spare_name.match(name)
        if not match:
            continue
        key = match.group(2)
        master = components[name]["master"]
        if cell_of.get(key) != master:
            sys.exit(f"{name} ({master}) is no cell of spare_cluster")
        pins = {pin: net for (instance, pin), net in net_of_pin.items() if instance == name}
        tie = f"{args.unit}.spare_{match.group(1)}.tie_"
        if master == FLOP and name not in logic["avoid"]:
            if pins.get("D") is None or pins.get("D") != pins.get("Q"):
                sys.exit(f"{name} is not an unused spare: D is not on its own Q")
        elif key.startswith("tie") or key == "diode" or name in logic["avoid"]:
            continue
        else:
            for pin, net in pins.items():
                if pin in INPUT_PINS and not net.startswith(tie):
                    sys.exit(f"{name} is not an unused spare: {pin} on {net}")
                if pin not in INPUT_PINS and len(pins_of_net[net]) > 1:
                    sys.exit(f"{name} is not an unused spare: its output drives {net}")
        if name not in logic["avoid"]:
            free[master].append(name)

    # the logic's nets: a tap is a release net, a flop's Q keeps its spare's net, others are new
    taps = logic["taps"]
    for name, net in taps.items():
        if net not in pins_of_net and not args.trial:
            sys.exit(f"tap {name}: no net {net} in the DEF")
    items = [(FLOP, pins) for pins in logic["flops"]] + logic["gates"]
    drivers = collections.Counter()
    for _, pins in items:
        for pin, name in pins.items():
            if pin not in INPUT_PINS:
                drivers[name] += 1
    for name, count in drivers.items():
        if count > 1 or name in taps:
            sys.exit(f"logic net {name} has more than one driver")
    for master, pins in items:
        for pin, name in pins.items():
            if pin in INPUT_PINS and name not in drivers and name not in taps:
                sys.exit(f"logic net {name} has no driver")
    for master in {master for master, _ in items}:
        if master not in cell_of.values():
            sys.exit(f"{master} is no cell type of the clusters")

    # pins that the change takes off a release net
    moved = {(instance, pin) for instance, pin, _ in logic["moves"]}
    for pair in logic["swaps"]:
        moved.update(pair)
    for instance, pin in moved:
        if (instance, pin) not in net_of_pin:
            sys.exit(f"{instance}/{pin} is on no net of the DEF")

    # fixed points of each logic net: a tap's remaining pins, and the release pins moved onto it
    fixed = collections.defaultdict(list)
    fallback = None
    if args.trial:
        fallback = cluster_centre(args.unit, components, centre)
    for name, net in taps.items():
        if net not in pins_of_net:
            fixed[name].append(fallback)
            continue
        fixed[name] += [centre(instance) for instance, pin in pins_of_net[net] if (instance, pin) not in moved]
    for instance, pin, name in logic["moves"]:
        fixed[name].append(centre(instance))

    # greedy binding, then passes that rebind each item with all others in place
    binding = [None] * len(items)

    def cost(index, candidate):
        here = centre(candidate)
        total = 0.0
        for pin, name in items[index][1].items():
            points = list(fixed[name])
            for other, (_, pins) in enumerate(items):
                if other != index and binding[other] and name in pins.values():
                    points.append(centre(binding[other]))
            if points:
                total += min(abs(here[0] - x) + abs(here[1] - y) for x, y in points)
        return total

    def choose(index):
        taken = {cell for other, cell in enumerate(binding) if cell and other != index}
        candidates = [cell for cell in free[items[index][0]] if cell not in taken]
        if not candidates and args.trial:
            return None
        if not candidates:
            sys.exit(f"no unused {items[index][0]} left in {args.unit}'s clusters")
        return min(candidates, key=lambda cell: (round(cost(index, cell), 3), cell))

    for index in range(len(items)):
        binding[index] = choose(index)
    for _ in range(20):
        changed = False
        for index in range(len(items)):
            best = choose(index)
            if best != binding[index]:
                binding[index], changed = best, True
        if not changed:
            break
    else:
        sys.exit("binding did not settle in 20 passes")

    if args.trial:
        write_trial(args, logic, items, binding, cost, taps, net_of_pin, pins_of_net, components, fallback, skipped, free)
        return

    # net of each logic name
    net_of = dict(taps)
    for index, (master, pins) in enumerate(items):
        for pin, name in pins.items():
            if pin in INPUT_PINS:
                continue
            if master == FLOP:
                net_of[name] = net_of_pin[(binding[index], "Q")]
            else:
                net_of[name] = f"{args.unit}.{args.prefix}_{name}"

    rows = []
    for index, (master, pins) in enumerate(items):
        cell = binding[index]
        for pin, name in sorted(pins.items()):
            rows.append((name, cell, master, pin, net_of_pin.get((cell, pin), ""), net_of[name]))
    for instance, pin, name in logic["moves"]:
        rows.append((name, instance, components[instance]["master"], pin, net_of_pin[(instance, pin)], net_of[name]))
    for (first, first_pin), (second, second_pin) in logic["swaps"]:
        first_net, second_net = net_of_pin[(first, first_pin)], net_of_pin[(second, second_pin)]
        rows.append(("swap", first, components[first]["master"], first_pin, first_net, second_net))
        rows.append(("swap", second, components[second]["master"], second_pin, second_net, first_net))

    changed_nets = sorted({net for row in rows if row[4] != row[5] for net in row[4:6] if net})

    # the cone compare's register pins must be the ones that the logic drives
    if args.cones:
        text = open(args.cones).read()
        changed_pins = set(re.findall(r"^- (\S+) (\w+)$", text.split("New registers")[0], re.M))
        new_registers = re.findall(r"^- (\S+) [A-Z_ ]+$", text.split("New registers")[1], re.M) \
            if "New registers" in text else []
        driven = {(re.sub(r"\$_\w+$", "", instance), pin) for instance, pin, _ in logic["moves"]}
        if changed_pins != driven:
            sys.exit(f"cone compare's changed pins {sorted(changed_pins)} differ from the logic's moves {sorted(driven)}")
        if len(new_registers) != len(logic["flops"]):
            sys.exit(f"cone compare has {len(new_registers)} new registers, the logic {len(logic['flops'])} flops")

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/spare_binding.py from {args.logic} and the routed DEF of the release\n")
        out.write(f"# {len(items)} spares of {args.unit} bound, {len(changed_nets)} nets whose connections change\n")
        out.write("function,cell,type,pin,old_net,new_net\n")
        for row in rows:
            out.write(",".join(row) + "\n")
    for index, (master, pins) in enumerate(items):
        print(f"{binding[index]:28} {master:18} {cost(index, binding[index]):7.1f} um  "
              + " ".join(f"{pin}={name}" for pin, name in sorted(pins.items())))
    print(f"{len(items)} spares bound, {len(changed_nets)} nets whose connections change")


if __name__ == "__main__":
    main()
