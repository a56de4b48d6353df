#!/usr/bin/env python3
import argparse
import re
import sys


# The signal pins of the chip are special nets of the routed DEF, each joining the port, its pad
# cell's pad pin and its bond pad. A bond pad overlaps its pad cell's pin, so the net has no wire,
# and its load is the board's alone: the 10 pF of the constraints. The pad pin's own capacitance
# lies inside the pad's delay tables.
def main():
    parser = argparse.ArgumentParser(description="the port nets of a routed DEF have no wire")
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()
    text = open(options.def_file).read()
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        sys.exit("port_nets: no SPECIALNETS section in %s" % options.def_file)

    faults = []
    count = 0
    for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        if not re.search(r"\+ USE (SIGNAL|CLOCK)\b", entry):
            continue
        name = entry.split()[0]
        count += 1
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        pins = [item for item in connections if item[0] == "PIN"]
        pads = [item for item in connections if item[0] != "PIN" and item[1] == "pad"]
        others = [item for item in connections if item[0] != "PIN" and item[1] != "pad"]
        if len(pins) != 1 or len(pads) != 2 or others:
            faults.append("%s joins %s" % (name, " ".join("%s/%s" % item for item in connections)))
        if not any(item[0].startswith("IO_BOND_") for item in pads):
            faults.append("%s has no bond pad" % name)
        if re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b", entry):
            faults.append("%s has wiring" % name)
    if count == 0:
        sys.exit("port_nets: no signal port nets in %s" % options.def_file)
    print("port_nets: %d signal port nets, %d faults" % (count, len(faults)))
    if faults:
        for fault in faults[:20]:
            print("port_nets: %s" % fault)
        sys.exit(1)


if __name__ == "__main__":
    main()
