#!/usr/bin/env python3
"""Lists the hand-off views of kunming with their corner or mode, size, checksum, commit and run."""
import argparse
import csv
import datetime
import hashlib
import os
import subprocess
import sys

# file, view, corner or mode
VIEWS = [
    ("kunming.gds", "GDS with seal ring and fill", "all"),
    ("kunming.lef", "LEF abstract", "all"),
    ("kunming.v", "netlist", "all"),
    ("kunming_supplies.v", "netlist with supply connections", "all"),
    ("kunming_slow.lib", "Liberty timing model", "slow_1p08V_125C, mode func"),
    ("kunming_typ.lib", "Liberty timing model", "typ_1p20V_25C, mode func"),
    ("kunming_fast.lib", "Liberty timing model", "fast_1p32V_m40C, mode func"),
    ("kunming_slow.spef", "SPEF", "slow_1p08V_125C, capacitance x1.12"),
    ("kunming_typ.spef", "SPEF", "typ_1p20V_25C, nominal rules"),
    ("kunming_fast.spef", "SPEF", "fast_1p32V_m40C, capacitance x0.88"),
    ("kunming_func.sdc", "SDC", "mode func"),
    ("kunming_shift.sdc", "SDC", "mode shift"),
    ("spare_cells.csv", "spare cells", "all"),
    ("metal_revision.csv", "metal revision tie cells", "all"),
    ("pad_list.rst", "pad list with bond pad centres", "all"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--layout", required=True, help="layout folder the views were written from")
    parser.add_argument("--run", default="", help="name of the layout run, if it has one")
    parser.add_argument("--out", required=True, help="manifest to write (CSV)")
    args = parser.parse_args()

    missing = [name for name, _, _ in VIEWS if not os.path.isfile(os.path.join(args.dir, name))]
    if missing:
        print("manifest: views missing in " + args.dir + ": " + " ".join(missing), file=sys.stderr)
        return 1

    database = os.path.join(args.layout, "9_final.odb")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(database)).strftime("%Y-%m-%d %H:%M")
    run = f"{os.path.abspath(args.layout)}, 9_final.odb of {written}, sha256 {sha256(database)[:16]}"
    if args.run:
        run = f"{args.run}: {run}"
    revision = commit()

    rows = []
    for name, view, corner in VIEWS:
        path = os.path.join(args.dir, name)
        rows.append([name, view, corner, os.path.getsize(path), sha256(path), revision, run])
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "view", "corner or mode", "bytes", "sha256", "commit", "run"])
        writer.writerows(rows)
    for name, view, corner, size, *_ in rows:
        print(f"{name:22} {size:>12,} {corner}")
    print(f"manifest: {len(rows)} views of commit {revision}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
