#!/usr/bin/env python3
"""Summary of the spare pin access report of flow/spare_access.tcl.

Unreachable pins are counted and listed, not failed; a missing, cut or inconsistent report fails.
"""
import argparse
import collections
import re
import sys

REASONS = {"no_access_point", "not_wired", "router_stopped", "probe_not_routed", "router_marker",
           "no_probe_partner", "undecided"}
SUMMARY = re.compile(r"summary pins_checked (\d+) reachable (\d+) unreachable (\d+) probed (\d+) wired (\d+) "
                     r"rounds (\d+) seconds ([\d.]+)$")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"spare access: {error}")
    if len(lines) < 3 or not lines[0].startswith("# spare pins") or lines[1] != "pin type reason":
        sys.exit(f"{path}: no report of spare pin access")
    match = SUMMARY.match(lines[-1])
    if not match:
        sys.exit(f"{path}: last line is no summary: {lines[-1]}")
    checked, reachable, unreachable, probed, wired, rounds = (int(value) for value in match.groups()[:6])
    rows = []
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split()
        if len(fields) != 3 or "/" not in fields[0] or fields[2] not in REASONS:
            sys.exit(f"{path}:{number}: line not understood: {line}")
        rows.append(fields)
    pins = [row[0] for row in rows]
    if len(set(pins)) != len(pins):
        sys.exit(f"{path}: a pin is listed twice")
    if checked != reachable + unreachable or checked != probed + wired or unreachable != len(rows) or rounds < 1:
        sys.exit(f"{path}: summary does not add up: {lines[-1]}")
    return rows, {"checked": checked, "reachable": reachable, "unreachable": unreachable,
                  "seconds": float(match.group(7))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="spare_access.rpt of the layout")
    parser.add_argument("--unit", help="list only this unit's pins, for example u_spi")
    args = parser.parse_args()

    rows, summary = read_report(args.report)
    by_unit = collections.Counter(row[0].split(".", 1)[0] for row in rows)
    by_reason = collections.Counter(row[2] for row in rows)
    print(f"{summary['checked']} spare pins checked, {summary['reachable']} reachable, "
          f"{summary['unreachable']} unreachable ({summary['seconds']:.1f} s)")
    if rows:
        print("by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
        print("by reason: " + ", ".join(f"{reason} {count}" for reason, count in sorted(by_reason.items())))
    for pin, cell_type, reason in rows:
        if args.unit is None or pin.startswith(args.unit + "."):
            print(f"  {pin:34} {cell_type:18} {reason}")


if __name__ == "__main__":
    main()
