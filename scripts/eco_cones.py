#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the chip.

Synthesis maps an unchanged unit differently once another one changes, so the cones are compared
by function, not by structure. Each netlist is cut at register and macro outputs, pad cells and
ports, which get the same random words in both (by name, without the synthesis suffix of a
register). Every register input is then simulated over the same words. A register pin whose words
differ is a changed one, and its fan-in cone in the patched netlist goes into the patch that the
layout stage copies into the routed database. Words that agree show no difference, which is not a
proof: the equivalence check of the patched layout against the patched netlist is that.
"""
import argparse
import collections
import hashlib
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|dll|dlh|s?lgcp|IOPad|Corner|Filler)|RM_)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")


def normal_instance(name):
    name = name.lstrip("\\").strip()
    return re.sub(r"\$_\w+$", "", name)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_directions(lefs):
    directions = collections.defaultdict(dict)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        cell = pin = None
        direction = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin, direction = match.group(1), None
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match:
                direction = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin and direction == "output":
                text = match.group(1)
                if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
                    raise SystemExit(f"{path}: function of {cell}/{pin} not understood: {text}")
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    for line in open(path):
        stripped = line.strip()
        if current is None:
            for kind in ("input", "output", "inout"):
                if stripped.startswith(kind + " "):
                    body = stripped[len(kind):].strip().rstrip(";")
                    bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
                    names = (bus.group(3) if bus else body).split(",")
                    for name in names:
                        name = name.strip()
                        if bus:
                            high, low = int(bus.group(1)), int(bus.group(2))
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports.add(f"{name}[{bit}]")
                        else:
                            ports.add(name)
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "inout"):
                current = (match.group(1), match.group(2).lstrip("\\").strip(), {})
            continue
        if stripped.startswith(");"):
            cells[current[1]] = (current[0], current[2])
            current = None
            continue
        match = PIN.match(line)
        if match:
            value = match.group(2).strip()
            if value.startswith("{"):
                parts = [net_name(part) for part in value.strip("{}").split(",")]
                for index, part in enumerate(parts):
                    current[2][f"{match.group(1)}[{len(parts) - 1 - index}]"] = part
            elif re.search(r"\[\d+:\d+\]\s*$", value):
                raise SystemExit(f"{path}: bus slice on {current[1]}/{match.group(1)}")
            else:
                current[2][match.group(1)] = net_name(value)
        elif stripped:
            raise SystemExit(f"{path}: unparsed line in {current[1]}: {stripped}")
    return cells, ports


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.ports = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"{path}: no pin directions for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if not net:
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}
        self.by_normal = {normal_instance(name): name for name in self.cells}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if self.directions[master][pin] != "OUTPUT" and net]

    def leaf(self, net):
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return f"const:{net}"
        if net not in self.driver:
            if net in self.ports:
                return f"port:{net}"
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.sequential(name):
            return f"reg:{normal_instance(name)}/{pin}"
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.driver[top]
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = re.sub(r"_\d+$", "", self.cells[name][0])
            if master == "sg13g2_buf":
                self.memo[top] = self.memo[self.inputs(name)[0][1]]
                stack.pop()
                continue
            parts = [master, pin] + sorted(self.memo[input_net] for input_pin, input_net in self.inputs(name))
            self.memo[top] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def simulate(self, nets, functions, words, width):
        """words of each net over the random words given to the leaves"""
        mask = (1 << width) - 1
        values = {}
        stack = list(nets)
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf.startswith("const:"):
                    values[top] = mask if leaf.endswith("1") else 0
                else:
                    values[top] = words(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            pending = [input_net for _, input_net in self.inputs(name) if input_net not in values]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[name][0]
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"no function for {master}/{pin}")
            scope = {input_pin: values[input_net] for input_pin, input_net in self.inputs(name)}
            values[top] = eval(functions[master][pin], {}, scope) & mask
            stack.pop()
        return values

    def cone(self, nets):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            cells.add(name)
            stack.extend(input_net for _, input_net in self.inputs(name))
        return cells


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell functions")
    parser.add_argument("--words", type=int, default=4096, help="random words of each bias")
    parser.add_argument("--prefix", default="eco1", help="name prefix of the copied cells and nets")
    parser.add_argument("--patch", help="patch for the layout stage (Tcl), which copies the cones")
    parser.add_argument("--new-registers", action="store_true",
                        help="registers of the patched netlist alone are new ones, reported with their cones")
    parser.add_argument("--report", required=True, help="cone report (reStructuredText table)")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    release = Netlist(args.release, directions)
    patched = Netlist(args.patched, directions)

    # registers by their name without the synthesis suffix
    release_registers = {normal_instance(n): n for n in release.cells if release.sequential(n)}
    patched_registers = {normal_instance(n): n for n in patched.cells if patched.sequential(n)}
    missing = sorted(set(release_registers) - set(patched_registers))
    added_registers = sorted(set(patched_registers) - set(release_registers))
    if added_registers and not args.new_registers:
        missing = sorted(set(missing) | set(added_registers))
    if missing:
        print("registers in one netlist only (a new register needs its own change):", file=sys.stderr)
        for name in missing:
            print(f"  {name}", file=sys.stderr)
        sys.exit(1)

    # The leaves get words of several biases, so that wide AND and OR terms (a counter's carry or
    # saturation, a decoded address) are met too: a bit is 1 with a chance of 1/2, 1/4, 3/4, 1/16
    # and 15/16.
    functions = read_functions(args.liberty)
    width = args.words
    seeds = {}

    def words(leaf):
        if leaf not in seeds:
            generator = random.Random(hashlib.sha1(leaf.encode()).hexdigest())
            parts = []
            for bias in (1, 2, -2, 4, -4):
                word = generator.getrandbits(width)
                for _ in range(abs(bias) - 1 if abs(bias) > 1 else 0):
                    word = word & generator.getrandbits(width) if bias > 0 else word | generator.getrandbits(width)
                parts.append(word)
            value = 0
            for word in parts:
                value = (value << width) | word
            seeds[leaf] = value
        return seeds[leaf]

    total = 5 * width
    register_pins = []
    for normal in sorted(set(patched_registers) - set(added_registers)):
        new_name = patched_registers[normal]
        old_name = release_registers[normal]
        new_pins = dict(patched.inputs(new_name))
        old_pins = dict(release.inputs(old_name))
        if set(new_pins) != set(old_pins):
            sys.exit(f"{normal}: pins differ between the netlists")
        for pin in sorted(new_pins):
            register_pins.append((normal, old_name, new_name, pin, new_pins[pin], old_pins[pin]))
    new_values = patched.simulate([entry[4] for entry in register_pins], functions, words, total)
    old_values = release.simulate([entry[5] for entry in register_pins], functions, words, total)
    changed = [(normal, old, new, pin) for normal, old, new, pin, new_net, old_net in register_pins
               if new_values[new_net] != old_values[old_net]]
    print(f"{len(register_pins)} register and macro input pins simulated over {total} words, "
          f"{len(changed)} differ", file=sys.stderr)

    if not changed and not added_registers:
        sys.exit("no register's fan-in differs: nothing to patch")

    # the cone of the patched netlist, with names of its own in the database
    roots = [patched.cells[new][1][pin] for _, _, new, pin in changed]
    roots += [net for normal in added_registers for _, net in patched.inputs(patched_registers[normal])]
    cone = sorted(patched.cone(roots))

    # new cells and nets keep their unit's name ahead of the prefix, so that the layout knows them
    def new_name(unit, rest):
        rest = re.sub(r"[^A-Za-z0-9_]", "_", rest)
        return f"{args.prefix}_{rest}" if unit == "top" else f"{unit}.{args.prefix}_{rest}"

    def new_cell_name(name):
        return new_name(unit_of(name), name.split(".", 1)[1] if "." in name else name)

    net_refs = {}

    def ref(net):
        if net in net_refs:
            return net_refs[net]
        leaf = patched.leaf(net)
        if leaf is None:
            driver = patched.driver[net][0]
            unit = unit_of(driver)
            reference = {"kind": "new", "name": new_name(unit, f"n{len(net_refs)}")}
        elif leaf.startswith("reg:"):
            instance, pin = leaf[4:].rsplit("/", 1)
            if instance in release_registers:
                reference = {"kind": "pin", "inst": release_registers[instance], "pin": pin}
            else:
                reference = {"kind": "register", "name": instance, "pin": pin}
        elif leaf.startswith("port:"):
            reference = {"kind": "port", "name": leaf[5:]}
        else:
            reference = {"kind": "const", "value": leaf[6:]}
        net_refs[net] = reference
        return reference

    cells = []
    for name in cone:
        master, pins = patched.cells[name]
        cells.append({
            "name": new_cell_name(name),
            "source": name,
            "master": master,
            "unit": unit_of(name),
            "pins": {pin: ref(net) for pin, net in sorted(pins.items()) if net},
        })
    roots_out = [{"inst": old, "pin": pin, "net": ref(patched.cells[new][1][pin])} for _, old, new, pin in changed]

    # release cells that drive nothing once the changed pins are disconnected
    cut = {(old, pin) for _, old, _, pin in changed}
    loads = {net: [load for load in entries if load not in cut] for net, entries in release.loads.items()}
    dead = set()
    work = [release.cells[old][1][pin] for _, old, _, pin in changed]
    while work:
        net = work.pop()
        if loads.get(net) or net in release.ports or release.leaf(net) is not None:
            continue
        name, _ = release.driver[net]
        outputs = [n for p, n in release.cells[name][1].items()
                   if release.directions[release.cells[name][0]][p] == "OUTPUT" and n]
        if any(loads.get(n) for n in outputs) or name in dead:
            continue
        dead.add(name)
        for pin, input_net in release.inputs(name):
            loads[input_net] = [load for load in loads.get(input_net, []) if load != (name, pin)]
            work.append(input_net)

    # the patch as Tcl lists for the layout stage: each net is {new NAME}, {pin INSTANCE PIN},
    # {port NAME} or {const VALUE}
    def tcl_ref(reference):
        values = [reference["kind"]] + [reference[key] for key in ("name", "inst", "pin", "value") if key in reference]
        return "{" + " ".join("{" + value + "}" for value in values) + "}"

    with open(args.patch or os.devnull, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.release} and {args.patched}\n")
        out.write("set patch_cells {\n")
        for cell in cells:
            pins = " ".join(f"{{{pin}}} {tcl_ref(reference)}" for pin, reference in cell["pins"].items())
            out.write(f"  {{{{{cell['name']}}} {cell['master']} {cell['unit']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set patch_roots {\n")
        for root in roots_out:
            out.write(f"  {{{{{root['inst']}}} {root['pin']} {tcl_ref(root['net'])}}}\n")
        out.write("}\n")

    # report by unit
    units = sorted({unit_of(c["source"]) for c in cells} | {unit_of(old) for _, old, _, _ in changed} | {unit_of(d) for d in dead})
    touched = collections.Counter(unit_of(old) for _, old, _, _ in {(a, b, c, d) for a, b, c, d in changed})
    added = collections.Counter(c["unit"] for c in cells)
    removed = collections.Counter(unit_of(d) for d in dead)
    rows = [("Unit", "Register pins", "Cells of the cone", "Dead gates (netlist)")]
    for unit in units:
        rows.append((unit, str(touched[unit]), str(added[unit]), str(removed[unit])))
    rows.append(("total", str(len(changed)), str(len(cells)), str(len(dead))))
    widths = [max(len(row[i]) for row in rows) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    with open(args.report, "w") as out:
        out.write(rule + "\n")
        out.write("  ".join(rows[0][i].ljust(widths[i]) for i in range(4)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows[1:]:
            out.write("  ".join(row[i].ljust(widths[i]) for i in range(4)).rstrip() + "\n")
        out.write(rule + "\n\n")
        out.write("Register pins whose fan-in changed:\n\n")
        for normal, old, new, pin in changed:
            out.write(f"- {normal} {pin}\n")
        if added_registers:
            out.write("\nNew registers, with their input pins:\n\n")
            for normal in added_registers:
                pins = " ".join(pin for pin, _ in patched.inputs(patched_registers[normal]))
                out.write(f"- {normal} {pins}\n")
        out.write("\nCells of the cone by type:\n\n")
        for master, count in sorted(collections.Counter(c["master"] for c in cells).items()):
            out.write(f"- {master} {count}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
