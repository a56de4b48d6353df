#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys

from check_floorplan import read_lef_sizes

SIDES = ("south", "west", "north", "east")
PADS_PER_SIDE = 18
CORE_PAIRS = 8
IO_PAIRS = 6

# the previous single-core part, west to east
INHERITED_SOUTH = [f"mem_ad[{bit}]" for bit in range(8)] + [
    "mem_clk", "mem_cs_n[0]", "mem_cs_n[1]", "mem_we_n", "mem_ale", "mem_wait", "IOVDD", "IOVSS", "VDD", "VSS"]

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
CELL_DIRECTIONS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut": "out", "sg13g2_IOPadInOut": "inout"}
DEF_DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
ROTATED = {"W", "E", "FW", "FE"}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(int(value) / dbu for value in die.groups())

    components = {}
    pattern = r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / dbu, int(y) / dbu, orient)

    directions = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", section(text, "PINS"), re.M):
        directions[match.group(1)] = DEF_DIRECTIONS.get(match.group(2), match.group(2).lower())

    # net of each bond pad, from the connections ahead of any wiring
    bond_nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in re.split(r"\n\s*- ", section(text, name)):
            fields = statement.strip().split(" + ")[0].split()
            if not fields:
                continue
            net = fields[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(fields[1:])):
                if inst.startswith("IO_BOND_") and pin == "pad":
                    bond_nets[inst[len("IO_BOND_"):]] = net
    return die, components, directions, bond_nets


def side_of(die, x, y):
    distances = {"south": y - die[1], "west": x - die[0], "north": die[3] - y, "east": die[2] - x}
    return min(distances, key=distances.get)


def cell_kind(master):
    if master in SUPPLY_CELLS:
        return "supply", ""
    match = re.match(r"(sg13g2_IOPad(?:In|Out|InOut))(\d+mA)?$", master)
    if not match or match.group(1) not in CELL_DIRECTIONS:
        raise ValueError(f"unknown pad cell {master}")
    drive = match.group(2).replace("mA", " mA") if match.group(2) else ""
    return CELL_DIRECTIONS[match.group(1)], drive


def build_pads(def_path, lef_paths):
    die, components, directions, bond_nets = read_def(def_path)
    sizes = read_lef_sizes(lef_paths)
    pads = []
    for inst, (master, x, y, orient) in components.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        width, height, _ = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        bond = components.get("IO_BOND_" + inst)
        if bond is None:
            raise ValueError(f"pad {inst} has no bond pad")
        bond_width, bond_height, _ = sizes[bond[0]]
        kind, drive = cell_kind(master)
        signal = bond_nets.get(inst)
        if kind == "supply":
            signal = SUPPLY_CELLS[master]
        side = side_of(die, *centre)
        pads.append({
            "instance": inst.split(".")[0],
            "cell": master,
            "kind": kind,
            "drive": drive,
            "signal": signal,
            "pin_direction": directions.get(signal),
            "side": side,
            "along": centre[0] if side in ("south", "north") else centre[1],
            "bond": (bond[1] + bond_width / 2, bond[2] + bond_height / 2),
        })
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
        for order, pad in enumerate(row):
            pad["order"] = order
    mark_spare(pads)
    return die, pads


def mark_spare(pads):
    # a ground pad without a core supply pad of the same number is the spare
    numbers = {pad["instance"].rsplit("_", 1)[-1] for pad in pads if pad["signal"] == "VDD"}
    for pad in pads:
        pad["spare"] = pad["signal"] == "VSS" and pad["instance"].rsplit("_", 1)[-1] not in numbers


def read_pin_table(path):
    """Signal pins of the first table under the heading Pins: name to (direction, side or None)."""
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines[:-1])
                  if line.strip() == "Pins" and re.fullmatch(r"-+", lines[index + 1].strip())), None)
    if start is None:
        raise ValueError(f"{path}: no section Pins")
    rulers = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(rulers) < 3:
        raise ValueError(f"{path}: no pin table under Pins")
    spans = [match.span() for match in re.finditer(r"=+", lines[rulers[0]])]

    def cells(line):
        padded = line.ljust(spans[-1][1])
        return [padded[begin:end if column < len(spans) - 1 else len(padded)].strip()
                for column, (begin, end) in enumerate(spans)]

    header = [name.lower() for name in cells(lines[rulers[0] + 1])]
    pin_column = header.index("pin")
    dir_column = header.index("dir")
    side_column = header.index("side") if "side" in header else None
    pins = {}
    for line in lines[rulers[1] + 1:rulers[2]]:
        row = cells(line)
        if not row[pin_column]:
            continue
        name = row[pin_column].strip("`")
        side = row[side_column].lower() if side_column is not None and row[side_column] else None
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        names = [name]
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            names = [f"{bus.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for one in names:
            if one in pins:
                raise ValueError(f"{path}: pin {one} listed twice")
            pins[one] = (row[dir_column].lower(), side)
    return pins


def check(pads, pins):
    faults = []
    signal_pads = [pad for pad in pads if pad["kind"] != "supply"]
    seen = {}
    for pad in signal_pads:
        seen.setdefault(pad["signal"], []).append(pad)
        if pad["kind"] != pad["pin_direction"]:
            faults.append(f"{pad['instance']}: cell {pad['cell']} on a pin of direction {pad['pin_direction']}")
    for name, (direction, side) in sorted(pins.items()):
        found = seen.get(name, [])
        if len(found) != 1:
            faults.append(f"pin {name}: {len(found)} pads in the ring, expected 1")
            continue
        pad = found[0]
        if pad["kind"] != direction:
            faults.append(f"pin {name}: {pad['kind']} at the pad, {direction} in the pin table")
        if side is not None and pad["side"] != side:
            faults.append(f"pin {name}: on the {pad['side']} side, {side} in the pin table")
    for name in sorted(set(seen) - set(pins)):
        faults.append(f"pad signal {name} is not in the pin table")

    for side in SIDES:
        count = sum(pad["side"] == side for pad in pads)
        if count != PADS_PER_SIDE:
            faults.append(f"{side} side: {count} pads, expected {PADS_PER_SIDE}")
    south = [pad["signal"] for pad in sorted(pads, key=lambda pad: pad["order"]) if pad["side"] == "south"]
    if south != INHERITED_SOUTH:
        faults.append("south side: order differs from the previous part: " + " ".join(south))

    counts = {supply: sum(pad["signal"] == supply and not pad["spare"] for pad in pads) for supply in SUPPLY_CELLS.values()}
    for supply, pairs in (("VDD", CORE_PAIRS), ("VSS", CORE_PAIRS), ("IOVDD", IO_PAIRS), ("IOVSS", IO_PAIRS)):
        if counts[supply] != pairs:
            faults.append(f"{supply}: {counts[supply]} pads, expected {pairs}")
    spares = sum(pad["spare"] for pad in pads)
    if spares != 1:
        faults.append(f"{spares} spare pads, expected 1")
    return faults


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = " ".join("=" * width for width in widths)
    lines = [ruler, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), ruler]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(ruler)
    return lines


def signal_text(pad):
    if pad["kind"] == "supply":
        return pad["signal"] + (" (spare)" if pad["spare"] else "")
    return f"``{pad['signal']}``"


def write_list(die, pads):
    counting = {"south": "west to east", "north": "west to east", "west": "south to north", "east": "south to north"}
    out = [
        ".. generated by scripts/pad_list.py (make pad-list) from the floorplan DEF; change the pad order, not this file",
        "",
        "Pad list",
        "========",
        "",
        "This chapter is generated from the floorplan database by ``scripts/pad_list.py``, which also",
        "checks it against the pin table of the interface chapter. It is changed by changing the pad",
        "order of the floorplan and running ``make pad-list``, never by hand.",
        "",
        f"The die is {die[2] - die[0]:,.0f} µm square, with {PADS_PER_SIDE} pads on each side between two",
        "corner cells. Coordinates are in µm from the lower left corner of the die. The position is the",
        "centre of the pad cell along its side, and the bond pad centre is the point to bond to. Drive is",
        "the current that the pad cell's output stage is rated for.",
        "",
        "The south side keeps the pad order of the previous single-core part, so that boards made for",
        "that part can be reused.",
    ]
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["order"])
        axis = 0 if side in ("south", "north") else 1
        pitches = [b["bond"][axis] - a["bond"][axis] for a, b in zip(row, row[1:])]
        if max(pitches) - min(pitches) < 0.01:
            pitch = f"The bond pads stand {min(pitches):.2f} µm apart."
        else:
            pitch = f"The bond pads stand {min(pitches):.2f} to {max(pitches):.2f} µm apart."
        title = f"{side.capitalize()} side"
        out += ["", title, "-" * len(title), "", f"Pads count from {counting[side]}. {pitch}", ""]
        header = ["Order", "Signal", "Dir", "Pad cell", "Drive", "Position", "Bond pad centre", "Instance"]
        rows = []
        for pad in row:
            direction = "supply" if pad["kind"] == "supply" else pad["kind"]
            rows.append([str(pad["order"]), signal_text(pad), direction, f"``{pad['cell']}``", pad["drive"] or "--",
                         f"{pad['along']:.0f}", f"{pad['bond'][0]:.0f}, {pad['bond'][1]:.0f}", f"``{pad['instance']}``"])
        out += table(header, rows)

    out += ["", "Supplies", "--------", ""]
    rows = []
    for supply in ("VDD", "VSS", "IOVDD", "IOVSS"):
        group = [pad for pad in pads if pad["signal"] == supply and not pad["spare"]]
        per_side = ", ".join(f"{side} {sum(pad['side'] == side for pad in group)}" for side in SIDES
                             if any(pad["side"] == side for pad in group))
        rows.append([supply, str(len(group)), per_side])
    for pad in pads:
        if pad["spare"]:
            rows.append([f"{pad['signal']} (spare)", "1", f"{pad['side']} {pad['order']}"])
    out += table(["Supply", "Pads", "By side"], rows)
    out += ["", f"The core supply has {CORE_PAIRS} pairs and the I/O supply {IO_PAIRS}. The spare is one more ground pad.", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the pad and bond pad cells")
    parser.add_argument("--pins", required=True, help="chapter whose Pins section holds the pin table")
    parser.add_argument("--out", required=True, help="pad list to write")
    parser.add_argument("--compare", help="committed pad list that must equal the one written")
    args = parser.parse_args()

    try:
        die, pads = build_pads(args.def_path, args.lef)
        pins = read_pin_table(args.pins)
    except (OSError, ValueError, KeyError) as error:
        print(f"pad list: {error}", file=sys.stderr)
        return 1
    faults = check(pads, pins)
    for fault in faults:
        print("pad list:", fault, file=sys.stderr)
    if faults:
        print(f"pad list: {len(faults)} differences, {args.out} not written", file=sys.stderr)
        return 1

    text = write_list(die, pads)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"pad list: {len(pads)} pads, {len(pins)} signal pins as in the pin table, written to {args.out}")

    if args.compare:
        committed = open(args.compare).read() if os.path.exists(args.compare) else ""
        if committed != text:
            sys.stderr.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       args.compare, args.out))
            print(f"pad list: {args.compare} differs from the floorplan; run make pad-list", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
