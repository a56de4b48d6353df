#!/usr/bin/env python3
"""Writes the SPEF of a slow or fast corner from the nominal extraction, by scaling its capacitance unit."""
import argparse
import os
import re
import sys

# The kit's extraction rules hold one model, of nominal interconnect. The sign-off command forms its
# max-RC and min-RC corners from the same rules with these factors on capacitance and none on
# resistance, so the hand-off corners are formed alike.
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="nominal SPEF")
    parser.add_argument("--corner", required=True, choices=sorted(CAPACITANCE_SCALE))
    parser.add_argument("--out", required=True, help="SPEF of the corner to write")
    args = parser.parse_args()

    scale = CAPACITANCE_SCALE[args.corner]
    scaled = False
    with open(args.spef) as source, open(args.out + ".new", "w") as target:
        for line in source:
            if not scaled:
                match = re.fullmatch(r"\*C_UNIT (\S+) (\w+)\n", line)
                if match:
                    line = f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n"
                    scaled = True
                elif line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                    break
            target.write(line)
    if not scaled:
        os.remove(args.out + ".new")
        print(f"spef: no *C_UNIT line in the header of {args.spef}", file=sys.stderr)
        return 1
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
