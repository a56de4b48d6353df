#!/usr/bin/env python3
"""Sets the flow's timing of a routed layout beside a sign-off run's on the same layout.

'endpoints' lists the sign-off run's worst setup endpoints at the slow corner and worst hold
endpoints at the fast corner, from its timing tables (timing/func/CORNER/sta.tsv), for the flow's
timing sessions (flow/correlation.tcl) to report. 'table' then joins what those sessions wrote, for
one or more ways of reading the wires, with the sign-off's figures: slack by endpoint, and the
largest clock-pin slew at the typical corner under each of the worst leaves of the clock tree.
"""
import argparse
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def fail(message):
    print(f"correlation: {message}", file=sys.stderr)
    sys.exit(1)


def signoff_table(run, corner):
    path = os.path.join(run, "timing", "func", CORNERS[corner], "sta.tsv")
    if not os.path.exists(path):
        fail(f"no timing table {path}")
    slacks = {"max": {}, "min": {}}
    slews = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[2] in ("setup", "hold"):
            side, pin, value = fields[1], fields[5], float(fields[4])
            slacks[side][pin] = min(value, slacks[side].get(pin, value))
        elif fields[0] == "register":
            if len(fields) < 8:
                continue
            slews[fields[1]] = max(float(fields[6]), float(fields[7]))
    if not slacks["max"] or not slews:
        fail(f"{path} holds no setup slack or no clock-pin slew")
    return slacks, slews


def flow_table(path):
    if not os.path.exists(path):
        fail(f"no flow table {path}")
    slacks = {}
    slews = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and len(fields) == 4:
            slacks[fields[2]] = float(fields[3])
        elif fields[0] == "slew" and len(fields) == 4:
            slews[fields[1]] = (fields[2], float(fields[3]))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return slacks, slews


def worst(slacks, count):
    return [pin for pin, _ in sorted(slacks.items(), key=lambda item: item[1])[:count]]


def endpoints(args):
    os.makedirs(args.out, exist_ok=True)
    for corner, side in (("slow", "max"), ("fast", "min")):
        slacks, _ = signoff_table(args.run, corner)
        pins = worst(slacks[side], args.count)
        if len(pins) < args.count:
            fail(f"only {len(pins)} endpoints at the {corner} corner")
        with open(os.path.join(args.out, f"endpoints_{corner}.txt"), "w") as out:
            out.write("".join(pin + "\n" for pin in pins))
    return 0


def row(cells, widths):
    return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, row(header, widths), rule] + [row(cells, widths) for cells in rows] + [rule])


def table(args):
    lines = []
    ways = [way.split("=", 1) for way in args.way]
    for corner, side, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
        signoff, _ = signoff_table(args.run, corner)
        pins = [line.strip() for line in open(os.path.join(args.out, f"endpoints_{corner}.txt")) if line.strip()]
        flows = [flow_table(os.path.join(args.out, f"{name}_{corner}.tsv"))[0] for name, _ in ways]
        rows = []
        differences = [[] for _ in ways]
        for pin in pins:
            cells = [pin, f"{signoff[side][pin]:.3f}"]
            for index, flow in enumerate(flows):
                if pin not in flow:
                    fail(f"{ways[index][0]} has no slack for {pin}")
                cells.append(f"{flow[pin]:.3f}")
                differences[index].append(flow[pin] - signoff[side][pin])
            rows.append(cells)
        lines.append(f"{check.capitalize()} at the {corner} corner, the sign-off's {len(pins)} worst endpoints (ns)")
        lines.append("")
        lines.append(rst_table(["endpoint", "sign-off"] + [title for _, title in ways], rows))
        lines.append("")
        for (name, title), difference in zip(ways, differences):
            lines.append(f"- {title}: flow minus sign-off from {min(difference):+.3f} to {max(difference):+.3f} ns, "
                         f"mean {sum(difference) / len(difference):+.3f} ns")
        lines.append("")

    _, signoff_slews = signoff_table(args.run, "typ")
    flows = [flow_table(os.path.join(args.out, f"{name}_typ.tsv"))[1] for name, _ in ways]
    leaves = {}
    for pin, (driver, _) in flows[0].items():
        if pin in signoff_slews:
            leaves.setdefault(driver, []).append(pin)
    ranked = sorted(leaves, key=lambda leaf: -max(signoff_slews[pin] for pin in leaves[leaf]))[:args.leaves]
    rows = []
    for leaf in ranked:
        cells = [leaf, len(leaves[leaf]), f"{1000 * max(signoff_slews[pin] for pin in leaves[leaf]):.1f}"]
        for flow in flows:
            cells.append(f"{1000 * max(flow[pin][1] for pin in leaves[leaf]):.1f}")
        rows.append(cells)
    lines.append(f"Clock-pin slew at the typical corner under the sign-off's {len(ranked)} worst leaves (ps)")
    lines.append("")
    lines.append(rst_table(["leaf", "sinks", "sign-off"] + [title for _, title in ways], rows))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "correlation.rst"), "w") as out:
        out.write(text)
    print(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["endpoints", "table"])
    parser.add_argument("--run", required=True, help="sign-off output folder of the design (holds timing/)")
    parser.add_argument("--out", required=True, help="folder of the endpoint lists and the flow's tables")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--leaves", type=int, default=10)
    parser.add_argument("--way", action="append", default=[], help="NAME=TITLE of a flow table set, in order")
    args = parser.parse_args()
    if args.step == "endpoints":
        return endpoints(args)
    if not args.way:
        fail("name at least one --way")
    return table(args)


if __name__ == "__main__":
    sys.exit(main())
