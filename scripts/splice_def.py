#!/usr/bin/env python3
"""Wiring of the changed nets, routed in a session of their own, spliced into the patched DEF.

Each changed net's entry in the NETS section is taken from the routing session, whose connections
must be those of the patched DEF. Every other entry stays as the patched DEF has it, and must be
the start DEF's own, byte for byte.
"""
import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def net_entries(path):
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{path}: no NETS section")
    entries = {}
    order = []
    for entry in re.findall(r"^    - .*?;\n", match.group(2), re.M | re.S):
        name = unescape(entry.split()[1])
        if name in entries:
            sys.exit(f"{path}: net {name} twice")
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        sys.exit(f"{path}: {len(order)} nets read, the section says {match.group(1)}")
    return text, match, entries, order


def connections(entry):
    head = entry.split("+ ROUTED")[0].split("+ USE")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF of the release")
    parser.add_argument("--patched", required=True, help="DEF of the patch, changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = set(line.strip() for line in open(args.nets) if line.strip())
    _, _, start, _ = net_entries(args.start)
    text, section, patched, order = net_entries(args.patched)
    _, _, routed, _ = net_entries(args.routed)

    misses = []
    for name in order:
        if name in changed:
            if name not in routed:
                misses.append(f"{name}: not in the routing session's DEF")
            elif connections(routed[name]) != connections(patched[name]):
                misses.append(f"{name}: connections differ between the patch and the routing session")
            elif "+ ROUTED" not in routed[name] and len(connections(patched[name])) > 1:
                misses.append(f"{name}: not routed")
        elif start.get(name) != patched[name]:
            misses.append(f"{name}: not changed by the binding, yet differs from the start")
    for name in changed - set(order):
        misses.append(f"{name}: changed net missing from the patched DEF")
    if misses:
        for miss in misses:
            print(miss, file=sys.stderr)
        sys.exit(f"splice: {len(misses)} misses")

    body = "".join(routed[name] if name in changed else patched[name] for name in order)
    spliced = text[:section.start(2)] + body + text[section.end(2):]
    with open(args.out, "w") as out:
        out.write(spliced)
    wired = sum(1 for name in changed if "+ ROUTED" in routed[name])
    print(f"splice: {len(changed)} changed nets ({wired} with wires) from the routing session, "
          f"{len(order) - len(changed)} nets as at the start")


if __name__ == "__main__":
    main()
