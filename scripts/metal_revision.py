#!/usr/bin/env python3
"""Holds the metal revision's tie pairs of a placed or routed DEF, and optionally of its netlist, to their rules."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import lef_paths, read_lef_pins, read_lef_sizes, read_settings, unescape

PREFIX = "u_spi.u_metal_revision."
GUIDE = "u_spi"
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def parse_component(text):
    match = re.match(r"-\s+(\S+)\s+(\S+)((?:\s+\+.*)?)\s*;\s*$", text, re.S)
    if not match:
        return None
    component = {"master": match.group(2), "status": None}
    if re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\b", match.group(3)):
        placement = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if not placement or placement.group(4) not in ORIENTATIONS:
            return None
        component.update(status=placement.group(1), x=int(placement.group(2)), y=int(placement.group(3)),
                         orient=placement.group(4))
    return unescape(match.group(1)), component


def parse_net(text):
    match = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(?:\+.*)?;\s*$", text, re.S)
    if not match:
        return None
    pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return unescape(match.group(1)), pins


def parse_region(text):
    match = re.match(r"-\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)((?:\s+\+.*)?)\s*;\s*$", text, re.S)
    if not match:
        return None
    points = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
    if len(points) % 4:
        return None
    return match.group(1), [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]


PARSERS = {"COMPONENTS": parse_component, "NETS": parse_net, "REGIONS": parse_region}


def read_layout(path):
    """Reads the components, nets and regions of a DEF and fails on any statement it cannot parse."""
    layout = {"COMPONENTS": {}, "NETS": {}, "REGIONS": {}, "dbu": None}
    announced = {}
    section = None
    pending = []
    start = 0
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = float(words[3]) if len(words) > 3 and words[3].isdigit() else None
                    if layout["dbu"] is None:
                        raise Unreadable("%s:%d: cannot parse the units: %s" % (path, number, line.strip()))
                elif words[:1] and words[0] in PARSERS and len(words) == 3 and words[2] == ";":
                    if not words[1].isdigit():
                        raise Unreadable("%s:%d: cannot parse: %s" % (path, number, line.strip()))
                    section = words[0]
                    announced[section] = int(words[1])
                    read = 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", section]:
                if pending:
                    raise Unreadable("%s:%d: statement not closed before END %s" % (path, start, section))
                if read != announced[section]:
                    raise Unreadable("%s: %s announces %d statements, %d were read" % (path, section, announced[section], read))
                section = None
                continue
            if not pending:
                if not words:
                    continue
                if words[0] != "-":
                    raise Unreadable("%s:%d: cannot parse: %s" % (path, number, line.strip()[:120]))
                start = number
            pending.append(line)
            if line.rstrip().endswith(";"):
                parsed = PARSERS[section](" ".join(pending).strip())
                if parsed is None:
                    raise Unreadable("%s:%d: cannot parse: %s" % (path, start, pending[0].strip()[:120]))
                layout[section][parsed[0]] = parsed[1]
                read += 1
                pending = []
    if section is not None:
        raise Unreadable("%s ends inside %s" % (path, section))
    if not ended:
        raise Unreadable("%s has no END DESIGN, so it is cut short" % path)
    for name in ("COMPONENTS", "NETS"):
        if name not in announced:
            raise Unreadable("%s has no %s" % (path, name))
    if layout["dbu"] is None:
        raise Unreadable("%s gives no units" % path)
    return layout


def read_netlist(path):
    """Reads the cell instances of a flat Verilog netlist: {instance: (master, {pin: net})}, and its assigns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    assigns = []
    modules = 0
    body = text.strip()
    if not body.endswith("endmodule"):
        raise Unreadable("%s does not end in endmodule, so it is cut short" % path)
    for statement in body[:-len("endmodule")].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            assigns.append(statement)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable("%s: cannot parse: %s" % (path, statement[:120]))
        found = list(re.finditer(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s+|[^()\s]*)\s*\)\s*(,|$)", match.group(3)))
        if sum(len(connection.group(0)) for connection in found) != len(match.group(3)):
            raise Unreadable("%s: cannot parse the pins of %s" % (path, match.group(2)))
        connections = {}
        for connection in found:
            pin, net = connection.group(1), connection.group(2).strip()
            if net.startswith("{"):
                # a bus pin, its highest bit first
                items = [unescape(item.strip()) for item in net[1:-1].split(",")]
                for index, item in enumerate(items):
                    connections["%s[%d]" % (pin, len(items) - 1 - index)] = item
            else:
                connections[pin] = unescape(net)
        instances[unescape(match.group(2))] = (match.group(1), connections)
    if modules != 1:
        raise Unreadable("%s holds %d modules, not one flat module" % (path, modules))
    return instances, assigns


def check_layout(layout, bits, sizes, pins):
    misses = []
    components = layout["COMPONENTS"]
    nets = layout["NETS"]
    dbu = layout["dbu"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    guide = layout["REGIONS"].get(GUIDE)
    carriers = {}
    for name in components:
        match = re.match(re.escape(PREFIX) + r"u_bit(\d+)_(lo|hi)$", name)
        if match and int(match.group(1)) >= bits:
            misses.append("%s is beyond the %d bits of the revision" % (name, bits))

    for bit in range(bits):
        net = PREFIX + "bit_net[%d]" % bit
        pair = {kind: PREFIX + "u_bit%d_%s" % (bit, kind) for kind in ("lo", "hi")}
        found = []
        for kind, master in (("lo", "sg13g2_tielo"), ("hi", "sg13g2_tiehi")):
            component = components.get(pair[kind])
            if component is None:
                found.append("%s is missing" % pair[kind])
            elif component["master"] != master:
                found.append("%s is a %s, not %s" % (pair[kind], component["master"], master))
            elif component["status"] is None:
                found.append("%s is not placed" % pair[kind])
            elif component["status"] != "FIXED":
                found.append("%s is %s, not FIXED" % (pair[kind], component["status"]))
        if found:
            misses += ["bit %d: %s" % (bit, text) for text in found]
            print("bit %d: pair incomplete" % bit)
            continue
        lo, hi = components[pair["lo"]], components[pair["hi"]]

        # abutting in one row and inside the guide
        width = {kind: int(round(sizes[components[pair[kind]]["master"]][0] * dbu)) for kind in pair}
        if lo["y"] != hi["y"]:
            found.append("u_bit%d_lo and u_bit%d_hi stand in different rows (y %.2f and %.2f um)" % (bit, bit, lo["y"] / dbu, hi["y"] / dbu))
        elif lo["x"] + width["lo"] != hi["x"] and hi["x"] + width["hi"] != lo["x"]:
            found.append("u_bit%d_lo and u_bit%d_hi do not touch (x %.2f and %.2f um)" % (bit, bit, lo["x"] / dbu, hi["x"] / dbu))
        height = int(round(sizes["sg13g2_tielo"][1] * dbu))
        left, right = min(lo["x"], hi["x"]), max(lo["x"] + width["lo"], hi["x"] + width["hi"])
        if guide is None or not any(b[0] <= left and right <= b[2] and b[1] <= lo["y"] and lo["y"] + height <= b[3] for b in guide):
            found.append("pair of bit %d is outside the %s guide" % (bit, GUIDE))

        # the bit net on one tie of the pair, the other open
        outputs = {kind: net_of.get((pair[kind], TIE_PINS[components[pair[kind]]["master"]])) for kind in pair}
        on = [kind for kind in pair if outputs[kind] == net]
        if net not in nets:
            found.append("no net %s; u_bit%d_lo drives %s and u_bit%d_hi drives %s"
                         % (net, bit, outputs["lo"] or "nothing", bit, outputs["hi"] or "nothing"))
        elif len(on) != 1:
            drivers = ["%s/%s" % (instance, pin) for instance, pin in nets[net]
                       if pins.get(components.get(instance, {}).get("master"), {}).get(pin) in ("OUTPUT", "INOUT")]
            found.append("%s is on %s of the pair, its drivers are %s"
                         % (net, "both cells" if on else "neither cell", ", ".join(drivers) or "none"))
        else:
            carrier = on[0]
            carriers[bit] = carrier
            partner = "hi" if carrier == "lo" else "lo"
            loaded = [member for member in nets.get(outputs[partner], []) if member[0] != pair[partner]] if outputs[partner] else []
            if loaded:
                found.append("u_bit%d_%s drives %d pins on %s, such as %s/%s" % (bit, partner, len(loaded), outputs[partner], *loaded[0]))
            # A tie cell whose output is on no net is written without pins by the netlist writer, and
            # the reader then drops it, so the open cell keeps a net of its own.
            if not outputs[partner]:
                found.append("u_bit%d_%s has its output on no net" % (bit, partner))
            drivers = [(instance, pin) for instance, pin in nets[net] if (instance, pin) != (pair[carrier], TIE_PINS[components[pair[carrier]]["master"]])
                       and pins.get(components.get(instance, {}).get("master"), {}).get(pin) in ("OUTPUT", "INOUT")]
            if drivers:
                found.append("%s has the further drivers %s" % (net, ", ".join("%s/%s" % driver for driver in drivers)))
            loads = [(instance, pin) for instance, pin in nets[net]
                     if pins.get(components.get(instance, {}).get("master"), {}).get(pin) == "INPUT"
                     and not components[instance]["master"].startswith("sg13g2_antenna")]
            if not loads:
                found.append("%s reaches no logic input" % net)
        misses += ["bit %d: %s" % (bit, text) for text in found]
        if found:
            print("bit %d: %d misses" % (bit, len(found)))
        else:
            print("bit %d: %s on u_bit%d_%s, reads %d; u_bit%d_%s open; pair at (%.2f, %.2f) um %s; loads %s"
                  % (bit, net, bit, carrier, carrier == "hi", bit, partner, min(lo["x"], hi["x"]) / dbu, lo["y"] / dbu,
                     lo["orient"], ", ".join("%s/%s" % load for load in loads)))
    return misses, carriers


def check_netlist(instances, assigns, bits, pins, carriers):
    misses = []
    net_loads = {}
    for instance, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net and pins.get(master, {}).get(pin) == "INPUT":
                net_loads.setdefault(net, []).append((instance, pin))
    for statement in assigns:
        if PREFIX in unescape(statement):
            misses.append("netlist: %s" % " ".join(statement.split())[:160])
    for bit in range(bits):
        net = PREFIX + "bit_net[%d]" % bit
        on = []
        for kind in ("lo", "hi"):
            name = PREFIX + "u_bit%d_%s" % (bit, kind)
            if name not in instances:
                misses.append("netlist: bit %d: %s is missing" % (bit, name))
                continue
            master, connections = instances[name]
            output = connections.get(TIE_PINS.get(master, ""), "")
            if output == net:
                on.append(kind)
            elif output and net_loads.get(output):
                misses.append("netlist: bit %d: %s drives %s, which has loads" % (bit, name, output))
        if len(on) != 1:
            misses.append("netlist: bit %d: %s is on %s of the pair" % (bit, net, "both cells" if on else "neither cell"))
        elif bit in carriers and on[0] != carriers[bit]:
            misses.append("netlist: bit %d: %s is on u_bit%d_%s, the DEF has it on u_bit%d_%s" % (bit, net, bit, on[0], bit, carriers[bit]))
        if not net_loads.get(net):
            misses.append("netlist: bit %d: %s reaches no logic input" % (bit, net))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--expect", type=int, help="the revision that the chip must read")
    args = parser.parse_args()

    try:
        bits = int(read_settings(args.flow)["revision_bits"])
        sizes = read_lef_sizes(lef_paths()[:1])
        pins = read_lef_pins(lef_paths()[:1])
        layout = read_layout(args.def_file)
        netlist = read_netlist(args.netlist) if args.netlist else None
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print("MISS %s" % error)
        print("metal_revision: FAIL (input not read)")
        sys.exit(1)

    misses, carriers = check_layout(layout, bits, sizes, pins)
    if netlist:
        misses += check_netlist(*netlist, bits, pins, carriers)
    for miss in misses:
        print("MISS %s" % miss)
    if misses:
        print("metal_revision: FAIL (%d misses)" % len(misses))
        sys.exit(1)
    revision = sum(1 << bit for bit, carrier in carriers.items() if carrier == "hi")
    if args.expect is not None and revision != args.expect:
        print("MISS the pairs give revision %d, the chip must read %d" % (revision, args.expect))
        print("metal_revision: FAIL (1 miss)")
        sys.exit(1)
    print("metal_revision: PASS, revision %d on %d bits%s" % (revision, bits, ", netlist agrees" if netlist else ""))


if __name__ == "__main__":
    main()
