#!/usr/bin/env python3
"""Lists the spare cells and the metal revision's tie cells of a routed DEF for the hand-off."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_binding, read_settings
from metal_revision import PREFIX, TIE_PINS, Unreadable, read_layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--spares", required=True, help="CSV of the spare cells to write")
    parser.add_argument("--revision", required=True, help="CSV of the revision's tie cells to write")
    parser.add_argument("--binding", help="spare binding of a metal-only change (CSV)")
    parser.add_argument("--change", default="change 2", help="name of the change that the binding makes")
    args = parser.parse_args()

    try:
        settings = read_settings(args.flow)
        layout = read_layout(args.def_file)
        binding = read_binding(args.binding) if args.binding else {}
    except (OSError, ValueError, Unreadable) as error:
        sys.exit("spare_list: %s" % error)
    components = layout["COMPONENTS"]
    dbu = layout["dbu"]
    keys = settings["spare_cluster"][0::2]
    units = settings["spare_clusters"][0::2]
    bits = int(settings["revision_bits"])
    net_of = {}
    for net, members in layout["NETS"].items():
        for member in members:
            net_of[member] = net

    # spare cells in the order of the clusters
    spares = []
    strangers = []
    for name, component in components.items():
        match = re.match(r"(u_[a-z0-9]+)[./]spare_(\d\d)[./](\S+)$", name)
        if not match:
            continue
        if match.group(3) not in keys:
            strangers.append(name)
            continue
        if component["status"] is None:
            sys.exit("spare_list: %s is not placed" % name)
        unit = match.group(1)
        order = (units.index(unit) if unit in units else len(units), unit, int(match.group(2)), keys.index(match.group(3)))
        spares.append((order, [name, component["master"], unit, "%s.spare_%s" % (unit, match.group(2)),
                               "%.3f" % (component["x"] / dbu), "%.3f" % (component["y"] / dbu), component["orient"],
                               "used by %s" % args.change if name in binding else "free"]))
    if not spares:
        sys.exit("spare_list: %s holds no spare cells" % args.def_file)
    clusters = {}
    for _, row in spares:
        clusters.setdefault(row[3], set()).add(row[0].rsplit(".", 1)[1])
    short = sorted(cluster for cluster, found in clusters.items() if found != set(keys))
    if short:
        sys.exit("spare_list: %d clusters lack cells of spare_cluster, such as %s" % (len(short), short[0]))
    names = {row[0] for _, row in spares}
    lost = sorted(name for name in binding if re.match(r"u_[a-z0-9]+[./]spare_\d\d[./]", name) and name not in names)
    if lost:
        sys.exit("spare_list: the binding uses %d spares that %s does not hold, such as %s" % (len(lost), args.def_file, lost[0]))
    # the flow's tie repair names a new tie after its first load, which may be a spare flop
    if strangers:
        print("spare_list: left out %d cells that are named as spares but are not in spare_cluster: %s"
              % (len(strangers), " ".join(sorted(strangers))))

    # revision pairs, with the cell that carries each bit's net
    rows = []
    for bit in range(bits):
        net = PREFIX + "bit_net[%d]" % bit
        carriers = 0
        for kind in ("lo", "hi"):
            name = PREFIX + "u_bit%d_%s" % (bit, kind)
            component = components.get(name)
            if component is None or component["status"] is None or component["master"] not in TIE_PINS:
                sys.exit("spare_list: %s is missing, unplaced or not a tie cell" % name)
            output = net_of.get((name, TIE_PINS[component["master"]]), "")
            carriers += output == net
            if output not in (net, PREFIX + "open_net[%d]" % bit, ""):
                sys.exit("spare_list: %s drives %s, neither %s nor open_net[%d]" % (name, output, net, bit))
            rows.append([name, component["master"], bit, output, "yes" if output == net else "no",
                         "%.3f" % (component["x"] / dbu), "%.3f" % (component["y"] / dbu), component["orient"]])
        if carriers != 1:
            sys.exit("spare_list: %s is on %d cells of its pair, not one" % (net, carriers))
    with open(args.spares, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "unit", "cluster", "x (um)", "y (um)", "orientation", "state"])
        writer.writerows(row for _, row in sorted(spares))
    with open(args.revision, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "bit", "output net", "carries the bit", "x (um)", "y (um)", "orientation"])
        writer.writerows(rows)
    revision = sum(1 << row[2] for row in rows if row[4] == "yes" and row[1] == "sg13g2_tiehi")
    used = sum(1 for _, row in spares if row[-1] != "free")
    print("spare_list: %d spare cells in %d clusters (%d used by %s, %d free) to %s, %d revision cells (revision %d) to %s"
          % (len(spares), len({row[3] for _, row in spares}), used, args.change, len(spares) - used, args.spares,
             len(rows), revision, args.revision))


if __name__ == "__main__":
    main()
