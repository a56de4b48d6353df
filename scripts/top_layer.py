#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UPPER_LAYERS = ["TopMetal1", "TopMetal2"]


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "PINS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit("top_layer: no %s section in %s" % (name, path))
        found[name] = match.group(1)
    return found


# layers of each via that the DEF defines; the technology's own vias are named after their cut
def via_layers(text):
    layers = {}
    for entry in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        name = entry.split()[0]
        layers[name] = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)[0]) if "+ LAYERS" in entry else set(
            re.findall(r"\+ RECT (\S+)", entry))
    return layers


def main():
    parser = argparse.ArgumentParser(description="shapes of signal nets above Metal5 in a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()
    found = sections(options.def_file)
    defined_vias = via_layers(found["VIAS"])

    rows = []
    faults = []

    # port pins
    for entry in re.split(r"^\s*- ", found["PINS"], flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        for layer, place in re.findall(r"\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", entry, re.S):
            if layer in UPPER_LAYERS:
                rows.append((name, layer, "port pin", place))
            elif layer not in SIGNAL_LAYERS:
                faults.append("port %s has a pin on %s" % (name, layer))

    # routed wires and vias of signal nets
    for entry in re.split(r"^\s*- ", found["NETS"], flags=re.M)[1:]:
        name = entry.split()[0]
        for statement in re.findall(r"(?:ROUTED|NEW) (\S+)([^\n]*)", entry):
            layer, rest = statement
            if layer in UPPER_LAYERS:
                rows.append((name, layer, "wire", rest.strip()[:40]))
                faults.append("net %s has a wire on %s" % (name, layer))
            elif layer not in SIGNAL_LAYERS:
                faults.append("net %s has a wire on %s" % (name, layer))
            for via in re.findall(r"\) (\w+)(?: |$)", rest):
                if via in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    continue
                layers = defined_vias.get(via, set())
                upper = [item for item in layers if item in UPPER_LAYERS] or (["TopVia"] if via.startswith("TopVia") else [])
                if upper:
                    rows.append((name, upper[0], "via " + via, ""))
                    faults.append("net %s has the via %s above Metal5" % (name, via))

    print("%-12s %-10s %-10s %s" % ("net", "layer", "kind", "where (dbu)"))
    for row in sorted(rows):
        print("%-12s %-10s %-10s %s" % row)
    pins = sum(1 for row in rows if row[2] == "port pin")
    print("top_layer: %d port pins and %d wires or vias of signal nets above Metal5" % (pins, len(rows) - pins))
    if faults:
        for fault in faults[:20]:
            print("top_layer: %s" % fault)
        sys.exit("top_layer: %d signal shapes above Metal5 that are not port pins" % len(faults))


if __name__ == "__main__":
    main()
