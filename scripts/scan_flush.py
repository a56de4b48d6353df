#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    cells = {}
    pins = {}
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = plain(name)
        cells[name] = cell
        pins[name] = {}
        for pin, net in PIN.findall(body):
            net = plain(net)
            pins[name][pin] = net
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, pins, drivers


def read_chains(path):
    chains = {}
    with open(path) as record:
        for line in record:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            flop = flop.replace("\\[", "[").replace("\\]", "]")
            chains.setdefault(chain, []).append((position, flop))
    return {chain: [flop for _, flop in sorted(members)] for chain, members in chains.items()}


# 1 for a flop that shifts on the rising edge of clk, 0 for the falling edge
def clock_edge(flop, cells, pins, drivers):
    inversions = 0
    net = pins[flop]["CLK"]
    for _ in range(64):
        if net not in drivers:
            raise ValueError("clock of %s stops at undriven net %s" % (flop, net))
        inst, _ = drivers[net]
        cell = cells[inst]
        if cell.startswith("sg13g2_IOPadIn"):
            if pins[inst].get("pad") != "clk":
                raise ValueError("clock of %s comes from pad %s" % (flop, pins[inst].get("pad")))
            return 1 - inversions % 2
        if cell.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins[inst]["A"]
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins[inst]["A"]
        elif cell.startswith("sg13g2_slgcp_"):
            net = pins[inst]["CLK"]
        elif cell.startswith("sg13g2_mux2_"):
            # test_mode selects clk on the SPI clock mux
            net = pins[inst]["A1"]
        else:
            raise ValueError("clock of %s passes through %s (%s)" % (flop, inst, cell))
    raise ValueError("clock of %s is too deep to follow" % flop)


# Time is counted in half periods, with rising edges at even counts. The testbench drives the scan
# input and samples the scan output a quarter period before each rising edge, so a falling-edge flop
# between two rising-edge ones takes no shift of its own.
def shift_cycles(edges):
    time = 1.5
    for rising in edges:
        time = int(time) + 1
        if (time % 2 == 0) != bool(rising):
            time += 1
    sample = 1.5
    while sample <= time:
        sample += 2
    return int((sample - 1.5) / 2)


def main():
    parser = argparse.ArgumentParser(description="expected shift length of every scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--args", required=True, help="plusargs for the scan flush testbench")
    options = parser.parse_args()

    cells, pins, drivers = read_netlist(options.netlist)
    chains = read_chains(options.chains)
    problems = []

    # every scan flop in exactly one chain
    scan_flops = {name for name, cell in cells.items() if "SCD" in pins[name]}
    listed = [flop for members in chains.values() for flop in members]
    for flop in sorted(set(listed) - scan_flops):
        problems.append("%s is in a chain but is no scan flop of the netlist" % flop)
    for flop in sorted(scan_flops - set(listed)):
        problems.append("%s is in no chain" % flop)
    seen = set()
    for flop in listed:
        if flop in seen:
            problems.append("%s is in more than one place" % flop)
        seen.add(flop)
    if sorted(chains) != list(range(8)):
        problems.append("chains %s, expected 0 to 7" % sorted(chains))

    # A lock-up latch would change the count below, and the stitcher inserts none.
    for name, cell in cells.items():
        if re.match(r"sg13g2_dl", cell) and not cell.startswith("sg13g2_dlygate"):
            problems.append("latch %s (%s) found, which the shift count does not model" % (name, cell))

    if problems:
        for problem in problems[:20]:
            print("scan_flush: %s" % problem)
        sys.exit("scan_flush: %d problems in the chains" % len(problems))

    print("chain  flops  falling edge  shifts")
    lines = []
    for chain in sorted(chains):
        try:
            edges = [clock_edge(flop, cells, pins, drivers) for flop in chains[chain]]
        except ValueError as error:
            sys.exit("scan_flush: %s" % error)
        shifts = shift_cycles(edges)
        print("%5d  %5d  %12d  %6d" % (chain, len(edges), edges.count(0), shifts))
        lines.append("+shifts_%d=%d" % (chain, shifts))
        if shifts != len(edges):
            problems.append("chain %d shifts in %d cycles for %d flops, so a falling-edge flop sits inside it" % (chain, shifts, len(edges)))
    if problems:
        sys.exit("scan_flush: %s" % "; ".join(problems))
    with open(options.args, "w") as plusargs:
        plusargs.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
