#!/usr/bin/env python3
import argparse
import re
import sys

SCOPE = "u_spi.u_metal_revision."
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+(?=\s)|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.S | re.M)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?")


class Refused(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


def read_netlist(text):
    instances = {}
    uses = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = plain(name)
        pins = {}
        for pin in PIN.finditer(body):
            net = plain(pin.group(2))
            pins[pin.group(1)] = (net, match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            if net:
                uses.setdefault(net, []).append((name, pin.group(1)))
        instances.setdefault(name, []).append({"cell": cell, "pins": pins, "body": match.span(3)})
    for match in ASSIGN.finditer(text):
        for net in NAME.findall(match.group(1)):
            uses.setdefault(plain(net), []).append(("assign", None))
    return instances, uses


def instance(instances, name, cell):
    found = instances.get(name, [])
    if len(found) != 1:
        raise Refused(f"{len(found)} instances named {name}, expected 1")
    if found[0]["cell"] != cell:
        raise Refused(f"{name} is a {found[0]['cell']}, expected {cell}")
    return found[0]


def plan_move(text, instances, uses, bit):
    bit_net = f"{SCOPE}bit_net[{bit}]"
    open_net = f"{SCOPE}open_net[{bit}]"
    low = instance(instances, f"{SCOPE}u_bit{bit}_lo", "sg13g2_tielo")
    high = instance(instances, f"{SCOPE}u_bit{bit}_hi", "sg13g2_tiehi")

    if "L_LO" not in low["pins"] or low["pins"]["L_LO"][0] != bit_net:
        on = low["pins"].get("L_LO", ("no net",))[0] or "no net"
        raise Refused(f"u_bit{bit}_lo drives {on}, expected {bit_net}")
    loads = [use for use in uses.get(bit_net, []) if use != (f"{SCOPE}u_bit{bit}_lo", "L_LO")]
    if not loads:
        raise Refused(f"{bit_net} has no load besides u_bit{bit}_lo")

    high_net = high["pins"].get("L_HI", ("",))[0]
    if high_net == bit_net:
        raise Refused(f"{bit_net} is already on u_bit{bit}_hi")
    if high_net and high_net != open_net:
        raise Refused(f"u_bit{bit}_hi drives {high_net}, expected {open_net} or no net")
    if high_net and len(uses.get(open_net, [])) != 1:
        raise Refused(f"{open_net} has loads besides u_bit{bit}_hi")

    _, start, end = low["pins"]["L_LO"]
    spelled = text[start:end]
    edits = [(start, end, "")]
    # an escaped name must end in white space
    if spelled.startswith("\\"):
        spelled += " "
    if "L_HI" in high["pins"]:
        _, start, end = high["pins"]["L_HI"]
        edits.append((start, end, spelled.rstrip() if text[end].isspace() else spelled))
    else:
        start, end = high["body"]
        separator = ", " if text[start:end].strip() else ""
        edits.append((start, start, f".L_HI({spelled}){separator}"))
    return edits, len(loads)


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with metal revision bits moved to their tie-high cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bit", type=int, action="append", required=True, choices=range(4))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    instances, uses = read_netlist(text)

    edits = []
    moves = []
    try:
        for bit in sorted(set(args.bit)):
            bit_edits, loads = plan_move(text, instances, uses, bit)
            edits += bit_edits
            moves.append(f"bit {bit}: {SCOPE}bit_net[{bit}] with {loads} loads moved from u_bit{bit}_lo to u_bit{bit}_hi")
    except Refused as reason:
        print(f"revision_move: refused, {reason} ({args.netlist})", file=sys.stderr)
        return 1

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # read back the copy
    instances, uses = read_netlist(text)
    for bit in set(args.bit):
        high = instances[f"{SCOPE}u_bit{bit}_hi"][0]["pins"]
        low = instances[f"{SCOPE}u_bit{bit}_lo"][0]["pins"]
        if high.get("L_HI", ("",))[0] != f"{SCOPE}bit_net[{bit}]" or low["L_LO"][0]:
            print(f"revision_move: bit {bit} not moved in the copy", file=sys.stderr)
            return 1

    with open(args.out, "w") as out:
        out.write(text)
    print("\n".join(moves))
    return 0


if __name__ == "__main__":
    sys.exit(main())
