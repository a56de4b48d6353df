#!/usr/bin/env python3
"""Bus plan of kunming from the routed DEF and the stage timing of each corner."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import bbox, lef_paths, read_def, read_lef_sizes, unescape

CORES = ("u_cpu0", "u_cpu1", "u_cpu2")
BUNDLE_W = 104
SQ_ENTRY_W = 69
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
OVER_SRAM_LAYER = "Metal5"
EDGE_LIMIT = 4
CORNERS = ("slow", "fast")

CLASSES = [
    ("retire", "Retire buses"),
    ("verdict", "Verdict, resync and shadow write"),
    ("memory", "Memory port buses"),
    ("group", "Group hits"),
]


def pattern(regex, width=None, core=None):
    """Registers whose names match, and for a bus packed over the cores only that core's bits."""
    return (re.compile(regex), width, core)


def stage_list():
    stages = []
    for core, name in enumerate(CORES):
        stages.append(dict(name="retire%d" % core, kind="retire", owner=name, edges="0 to 1",
                           launch=[pattern(r"^%s\.u_retire\.(valid|u_payload\.q\[)" % name)],
                           capture=[pattern(r"^u_voter\.input_bundle\[(\d+)\]", BUNDLE_W, core)]))
    for core, name in enumerate(CORES):
        stages.append(dict(name="compare%d" % core, kind="retire", owner=name, edges="1 to 2",
                           launch=[pattern(r"^u_voter\.input_bundle\[(\d+)\]", BUNDLE_W, core)],
                           capture=[pattern(r"^u_voter\.(verdict_|write_pc|write_reg|reg_index|next_pc|value|"
                                            r"disagree|rollback|voted)")]))
    for core, name in enumerate(CORES):
        stages.append(dict(name="verdict%d" % core, kind="verdict", owner=name, edges="2 to 3",
                           launch=[pattern(r"^u_voter\.verdict_(valid|ok|store)\[%d\]" % core)],
                           capture=[pattern(r"^%s\.u_retire\.verdict_" % name)]))
    stages.append(dict(name="shadow", kind="verdict", owner=None, edges="2 to 3",
                       launch=[pattern(r"^u_voter\.(write_pc|write_reg|reg_index|next_pc|value)\b")],
                       capture=[pattern(r"^u_voter\.u_shadow\.g_word")]))
    for core, name in enumerate(CORES):
        stages.append(dict(name="resync%d" % core, kind="verdict", owner=name, edges="",
                           launch=[pattern(r"^u_voter\.u_shadow\.g_word"),
                                   pattern(r"^u_mode\.load_state\[%d\]" % core)],
                           capture=[pattern(r"^%s\.(u_regfile\.|f_pc\[)" % name)]))
    for core, name in enumerate(CORES):
        stages.append(dict(name="request%d" % core, kind="memory", owner=name, edges="",
                           launch=[pattern(r"^%s\.(rd_req|rd_kind|rd_addr)\b" % name)],
                           capture=[pattern(r"^u_mem\.core_request\[(\d+)\]", 1, core),
                                    pattern(r"^u_mem\.core_kind\[(\d+)\]", 2, core),
                                    pattern(r"^u_mem\.core_address\[(\d+)\]", 32, core)]))
    for cache, short in (("u_icache", "ifill"), ("u_dcache", "dfill")):
        for core, name in enumerate(CORES):
            capture = [pattern(r"^%s\.%s\.u_(data|tag)\.u_macro$" % (name, cache))]
            if cache == "u_dcache":
                capture.append(pattern(r"^%s\.uncached_word\[" % name))
            stages.append(dict(name="%s%d" % (short, core), kind="memory", owner=name, edges="",
                               launch=[pattern(r"^u_mem\.(fill_data_q|fill_index_q|fill_last_q)"),
                                       pattern(r"^u_mem\.fill_valid_q\[%d\]" % core)],
                               capture=capture))
    for core, name in enumerate(CORES):
        stages.append(dict(name="store%d" % core, kind="memory", owner=name, edges="",
                           launch=[pattern(r"^%s\.u_store_queue\." % name)],
                           capture=[pattern(r"^u_mem\.core_head_valid\[(\d+)\]", 1, core),
                                    pattern(r"^u_mem\.core_head\[(\d+)\]", SQ_ENTRY_W, core)]))
    for core, name in enumerate(CORES):
        others = "|".join(other for other in CORES if other != name)
        stages.append(dict(name="grouphit%d" % core, kind="group", owner=name, edges="", reached=True,
                           launch=[pattern(r"^%s\." % name)],
                           capture=[pattern(r"^(%s)\." % others)]))
    return stages


# register edges from the retire register to each result of the vote
CHAINS = [("bundle%d_verdict%d" % (first, second), "%s bundle, verdict in %s" % (source, target),
           ["retire%d" % first, "compare%d" % first, "verdict%d" % second],
           r"^%s\.u_retire\.verdict_(valid|ok|store)_q" % target)
          for first, source in enumerate(CORES) for second, target in enumerate(CORES)] + \
         [("bundle%d_shadow" % core, "%s bundle, shadow write" % source,
           ["retire%d" % core, "compare%d" % core, "shadow"], r"^u_voter\.u_shadow\.g_word")
          for core, source in enumerate(CORES)]

REGISTER = re.compile(r"^sg13g2_(s?df|dll)")
MACRO = re.compile(r"^RM_IHPSG13")


def unit_of(name):
    match = re.match(r"(u_[a-z0-9]+)[./]", name)
    return match.group(1) if match else "top"


def resolve(patterns, names):
    found = []
    for regex, width, core in patterns:
        for name in names:
            match = regex.search(name)
            if not match:
                continue
            if width is not None and int(match.groups()[-1]) // width != core:
                continue
            found.append(name)
    return sorted(set(found))


class Layout:
    def __init__(self, def_file):
        self.design = read_def(def_file)
        self.def_file = def_file
        sizes = read_lef_sizes(lef_paths())
        components = self.design["components"]
        self.boxes = {name: bbox(c, sizes) for name, c in components.items() if c["status"] and c["master"] in sizes}
        self.registers = sorted(name for name, c in components.items() if REGISTER.match(c["master"]))
        self.srams = sorted(name for name, c in components.items() if MACRO.match(c["master"]))
        # a region written without a type is a guide
        self.text = open(def_file).read()
        section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", self.text, re.M | re.S)
        fence_names = set(re.findall(r"-\s+(\S+)[^;]*\+ TYPE FENCE", section.group(1) if section else ""))
        groups = self.design["groups"]
        self.fences = {}
        for name, region in self.design["regions"].items():
            if name in fence_names:
                owner = [group for group, value in groups.items() if value["region"] == name]
                self.fences[owner[0] if owner else name] = region["boxes"]
        self.regions = self.design["regions"]
        self.region_order = sorted(self.regions, key=lambda name: name not in fence_names)
        self.net_instances = {}
        for (instance, _), net in self.design["nets"].items():
            self.net_instances.setdefault(net, set()).add(instance)

    def place(self, name):
        box = self.boxes[name]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region_name in self.region_order:
            for b in self.regions[region_name]["boxes"]:
                if b[0] <= x <= b[2] and b[1] <= y <= b[3]:
                    return region_name
        return "outside the regions"

    def core_region(self, name):
        """The core whose fence holds a cell, or None."""
        box = self.boxes[name]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for core, boxes in self.fences.items():
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return core
        return None

    def routes(self, wanted):
        """Routed segments (layer, x0, y0, x1, y1) of the named nets."""
        text = self.text
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        dbu = self.design["dbu"]
        segments = {}
        for entry in section.split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            net = unescape(match.group(1))
            if net not in wanted:
                continue
            found = []
            routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", entry, re.S)
            for part in re.split(r"\bNEW\b", routed.group(1)) if routed else []:
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                last = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "RECT":
                        index += 7
                        continue
                    if token == "VIRTUAL":
                        last = None
                        index += 1
                        continue
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = last[0] if values[0] == "*" and last else int(values[0]) / dbu
                        y = last[1] if values[1] == "*" and last else int(values[1]) / dbu
                        if last is not None:
                            found.append((layer, last[0], last[1], x, y))
                        last = (x, y)
                        index = close + 1
                        continue
                    index += 1
            segments[net] = found
        return segments


def overlap_length(segment, box):
    _, x0, y0, x1, y1 = segment
    left, right = min(x0, x1), max(x0, x1)
    bottom, top = min(y0, y1), max(y0, y1)
    if left == right:
        if not box[0] < left < box[2]:
            return 0.0
        return max(0.0, min(top, box[3]) - max(bottom, box[1]))
    if not box[1] < bottom < box[3]:
        return 0.0
    return max(0.0, min(right, box[2]) - max(left, box[0]))


def read_timing(path):
    result = {"stages": {}, "starts": {}, "ends": {}, "nets": {}, "edges": {}}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner":
            result["corner"] = fields[1]
        elif fields[0] == "stage":
            values = dict(zip(fields[2::2], fields[3::2]))
            result["stages"][fields[1]] = values
        elif fields[0] == "edges":
            result["edges"][fields[1]] = fields[2]
        elif fields[0] == "start":
            result["starts"].setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == "end":
            result["ends"].setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == "net":
            result["nets"].setdefault(fields[1], set()).add(fields[2])
    return result


def write_stages(layout, stages, path, chains_path):
    by_name = {}
    with open(path, "w") as out:
        for stage in stages:
            launch = resolve(stage["launch"], layout.registers)
            capture = resolve(stage["capture"], layout.registers + layout.srams)
            by_name[stage["name"]] = launch
            out.write("%s\t%s\t%s\n" % (stage["name"], " ".join(launch) or "-", " ".join(capture) or "-"))
    with open(chains_path, "w") as out:
        for key, _, chain, final in CHAINS:
            targets = [name for name in layout.registers if re.search(final, name)]
            out.write("%s\t%s\t%s\n" % (key, " ".join(by_name[chain[0]]) or "-", " ".join(targets) or "-"))


def slack_text(value):
    return "none" if value in (None, "none") else "%+.3f" % float(value)


def places_text(layout, names):
    counts = {}
    for name in names:
        key = (unit_of(name), layout.place(name))
        counts[key] = counts.get(key, 0) + 1
    text = ["%s in %s (%d)" % (unit, place, count) for (unit, place), count in sorted(counts.items())]
    return ", ".join(text) or "none"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(args):
    layout = Layout(args.def_file)
    stages = stage_list()
    timing = {corner: read_timing(path) for corner, path in zip(CORNERS, args.timing)}
    misses = []
    for corner in CORNERS:
        if timing[corner].get("corner") != corner:
            misses.append("the timing file %s is not of the %s corner" % (args.timing[CORNERS.index(corner)], corner))

    core_srams = {core: [layout.boxes[name] for name in layout.srams if unit_of(name) == core] for core in CORES}
    for core in CORES:
        if core not in layout.fences:
            misses.append("the DEF has no fence for %s" % core)

    wanted = set()
    for corner in CORNERS:
        for nets in timing[corner]["nets"].values():
            wanted |= nets
    segments = layout.routes(wanted)

    results = {}
    for stage in stages:
        name = stage["name"]
        launch = resolve(stage["launch"], layout.registers)
        capture_all = resolve(stage["capture"], layout.registers + layout.srams)
        figures = {corner: timing[corner]["stages"].get(name) for corner in CORNERS}
        starts = set()
        ends = set()
        nets = set()
        for corner in CORNERS:
            starts |= timing[corner]["starts"].get(name, set())
            ends |= timing[corner]["ends"].get(name, set())
            nets |= timing[corner]["nets"].get(name, set())
        capture = sorted(ends & set(capture_all))
        if not launch or not capture_all:
            misses.append("%s: no %s register found in the DEF" % (name, "launching" if not launch else "capturing"))
        for corner in CORNERS:
            figure = figures[corner]
            if figure is None or figure.get("setup") == "none" or figure.get("hold") == "none":
                misses.append("%s: no slack figure at the %s corner" % (name, corner))

        # a core's registers stay in its own fence, and a shared unit's stay out of the other cores'
        others = [core for core in CORES if core != stage["owner"]]
        for register in launch + capture:
            where = layout.core_region(register)
            unit = unit_of(register)
            if where is not None and where != (unit if unit in CORES else stage["owner"]):
                misses.append("%s: %s stands in the region of %s" % (name, register, where))

        # wires by layer, inside other cores' fences, and over their SRAMs below Metal5; the sums are
        # exact (math.fsum) and the nets taken in sorted order, so that the figures do not depend on
        # the order in which Python happens to iterate a set
        layer_parts = {}
        inside_parts = []
        over_parts = []
        missing = sorted(net for net in nets if net not in segments)
        if missing:
            misses.append("%s: %d nets of the paths have no routed wires in the DEF (%s)"
                          % (name, len(missing), missing[0]))
        for net in sorted(nets):
            served = {unit_of(instance) for instance in layout.net_instances.get(net, ())}
            for segment in segments.get(net, []):
                length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
                layer_parts.setdefault(segment[0], []).append(length)
                for core in others:
                    if core in served:
                        continue
                    inside_parts.extend(overlap_length(segment, box) for box in layout.fences.get(core, []))
                    over = math.fsum(overlap_length(segment, box) for box in core_srams[core])
                    over_parts.append(over)
                    if over > 0 and segment[0] != OVER_SRAM_LAYER:
                        misses.append("%s: net %s crosses an SRAM of %s on %s" % (name, net, core, segment[0]))
        lengths = {layer: math.fsum(parts) for layer, parts in layer_parts.items()}
        inside_others = math.fsum(inside_parts)
        over_srams = math.fsum(over_parts)
        results[name] = dict(stage=stage, launch=launch, started=sorted(starts & set(launch)), capture=capture,
                             figures=figures, lengths=lengths, inside_others=inside_others,
                             over_srams=over_srams, nets=len(nets))

    # register edges along the vote: the stages must feed each other, and the edges counted through
    # whatever registers the paths reach must be within the limit
    chain_rows = []
    for key, label, chain, final in CHAINS:
        broken = None
        for index, name in enumerate(chain):
            if not results[name]["capture"]:
                broken = "%s reaches no register" % name
                break
            following = chain[index + 1] if index + 1 < len(chain) else None
            if following and not set(results[following]["launch"]) & set(results[name]["capture"]):
                broken = "%s does not feed %s" % (name, following)
                break
        if broken is None and not any(re.search(final, end) for end in results[chain[-1]]["capture"]):
            broken = "%s does not reach %s" % (chain[-1], final.strip("^").replace("\\", ""))
        counted = timing["slow"]["edges"].get(key, "none")
        if broken:
            misses.append("%s: %s" % (label, broken))
        if counted == "none" or not counted.isdigit():
            misses.append("%s: no register path counted from the retire register" % label)
        elif int(counted) > EDGE_LIMIT:
            misses.append("%s: %s register edges after the retire register, %d allowed" % (label, counted, EDGE_LIMIT))
        chain_rows.append((label, " to ".join(chain), counted))

    # the compare and majority within one cycle
    for core, name in enumerate(CORES):
        capture = results["compare%d" % core]["capture"]
        for register in (r"u_voter\.verdict_valid\[%d\]" % core, r"u_voter\.next_pc\[", r"u_voter\.value\["):
            if not any(re.match(register, end) for end in capture):
                misses.append("compare%d: the input register does not reach %s in one cycle"
                              % (core, register.replace("\\", "")))

    summary = []
    for kind, title in CLASSES:
        worst = {}
        for name, result in results.items():
            if result["stage"]["kind"] != kind:
                continue
            for corner in CORNERS:
                figure = result["figures"][corner] or {}
                for check in ("setup", "hold"):
                    value = figure.get(check, "none")
                    if value != "none" and ((check, corner) not in worst or float(value) < worst[(check, corner)][0]):
                        worst[(check, corner)] = (float(value), name)
        summary.append((title, worst))
        figures = ["%s %s %s (%s)" % (check, corner, slack_text(worst[(check, corner)][0]), worst[(check, corner)][1])
                   for corner in CORNERS for check in ("setup", "hold") if (check, corner) in worst]
        print("%-34s %s" % (title, ", ".join(figures)))

    text = document(layout, results, chain_rows, summary, misses)
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")

    for miss in misses[:40]:
        print("MISS %s" % miss)
    print("bus plan: %s (%d stages, %d misses), written to %s"
          % ("FAIL" if misses else "PASS", len(results), len(misses), args.out))
    return 1 if misses else 0


def document(layout, results, chain_rows, summary, misses):
    layers = [layer for layer in LAYERS if any(result["lengths"].get(layer) for result in results.values())]
    lines = [
        "Bus plan",
        "========",
        "",
        "This chapter is generated by ``scripts/bus_plan.py`` from the routed DEF and the stage timing",
        "of ``flow/bus_timing.tcl`` (``make bus-plan``). Edit the script, not this file.",
        "",
        "Each bus is listed by its stages. A stage runs from the launching registers to the capturing",
        "registers or SRAM pins of one clock cycle, and its registers are given by unit and by the",
        "region of the layout that holds them. The wire lengths are those of the routed nets on the",
        "worst path to each capturing pin, by layer. A net that serves several cores, such as the fill",
        "data, is counted whole in each of their stages. The crossing length is the wire of a stage",
        "inside another core's fence on nets that connect to no cell of that core, and the length over",
        "SRAMs is the part of it above that core's macros.",
        "",
        "The slacks come from one timing session a corner (slow 1.08 V 125 °C, fast 1.32 V -40 °C) on",
        "the sign-off extraction of the routed chip, with propagated clocks and the functional",
        "constraints. The endpoints are the capturing pins with a timed path from the stage's",
        "launching registers.",
        "",
        "The rules checked are these:",
        "",
        "* The retire bundle reaches the verdict register of each core and the shadow write within",
        "  %d cycles of the retire register." % EDGE_LIMIT,
        "* The compare and majority take one cycle, from the voter input register to the verdict and",
        "  voted-bundle registers.",
        "* No register of a core's bus stands in the region of another core.",
        "* A wire that crosses the region of another core runs over its SRAMs on %s only." % OVER_SRAM_LAYER,
        "",
        "The worst stage slack of each class of bus, with the stage that sets it:",
        "",
    ]
    rows = []
    for title, worst in summary:
        row = [title]
        for corner in CORNERS:
            for check in ("setup", "hold"):
                value = worst.get((check, corner))
                row.append("%s (%s)" % (slack_text(value[0]), value[1]) if value else "none")
        rows.append(row)
    lines += table(rows, ("Buses", "Setup slow (ns)", "Hold slow (ns)", "Setup fast (ns)", "Hold fast (ns)")) + [""]
    for kind, title in CLASSES:
        rows = [result for result in results.values() if result["stage"]["kind"] == kind]
        lines += [title, "-" * len(title), ""]
        lines += CLASS_TEXT[kind] + [""]
        place_rows = []
        for result in rows:
            stage = result["stage"]
            place_rows.append((stage["name"], stage["edges"] or "n/a",
                               places_text(layout, result["started"] if stage.get("reached") else result["launch"]),
                               places_text(layout, result["capture"])))
        lines += table(place_rows, ("Stage", "Edges", "Launching registers (unit in region)",
                                    "Capturing registers (unit in region)")) + [""]
        wire_rows = []
        for result in rows:
            lengths = result["lengths"]
            wire_rows.append([result["stage"]["name"], "%d" % result["nets"]] +
                             ["{:,.0f}".format(lengths.get(layer, 0.0)) for layer in layers] +
                             ["{:,.0f}".format(result["inside_others"]), "{:,.0f}".format(result["over_srams"])])
        lines += table(wire_rows, ("Stage", "Nets") + tuple("%s (µm)" % layer for layer in layers) +
                       ("Crossing (µm)", "Over SRAMs (µm)")) + [""]
        slack_rows = []
        for result in rows:
            figures = result["figures"]
            endpoints = (figures["slow"] or {}).get("endpoints", "0")
            row = [result["stage"]["name"], endpoints]
            for corner in CORNERS:
                figure = figures[corner] or {}
                row += [slack_text(figure.get("setup")), slack_text(figure.get("hold"))]
            slack_rows.append(row)
        lines += table(slack_rows, ("Stage", "Endpoints", "Setup slow (ns)", "Hold slow (ns)",
                                    "Setup fast (ns)", "Hold fast (ns)")) + [""]
    lines += ["Vote latency", "------------", "",
              "The register edges after the retire register are counted in the timing session, from the",
              "retire register through every register that its paths reach, until one of the targets is",
              "met. The stages of each path must also feed each other as listed.", ""]
    lines += table([(label, chain, edges, "%d" % EDGE_LIMIT) for label, chain, edges in chain_rows],
                   ("Path", "Stages", "Edges", "At most")) + [""]
    lines += ["Result", "------", ""]
    if misses:
        lines += ["The plan breaks these rules:", ""] + ["* %s" % miss for miss in misses] + [""]
    else:
        lines += ["Every bus was found, every stage has a slack figure at both corners, and no rule is broken.", ""]
    return lines


CLASS_TEXT = {
    "retire": [
        "Each core's retire register (``u_retire``, 104 bits with the valid bit) is captured by the",
        "voter input register of that core, and the compare and majority follow in the next cycle.",
        "The compare stages end at the verdict, disagreement and voted-bundle registers of the voter.",
    ],
    "verdict": [
        "The verdict registers of the voter are captured by the verdict registers in each core's",
        "``u_retire``. The voted bundle is written into the SECDED shadow words in the same edge.",
        "The resync bus carries the shadow words to each core's register file and PC, and is loaded",
        "under ``load_state`` of ``u_mode``, which is launched with it. Resync takes no part in the",
        "vote latency, so it has no edge number.",
    ],
    "memory": [
        "The memory port captures each core's read request and store-queue head, and its fill",
        "registers drive the I-cache and D-cache macros of every core directly, with the uncached",
        "word register as the only core register of the data fill. The fill data register is shared",
        "by the three cores, so it appears in every fill stage.",
    ],
    "group": [
        "The group hit of a lockstep member is the AND of the members' tag compares, formed in",
        "``u_mode`` without a register, so it leaves one core's registers and ends in the completion",
        "and miss registers of the others in the same cycle. Each stage holds every path from one",
        "core's registers to the registers of the other two cores, and its launching registers are",
        "those that start the worst path to each endpoint.",
    ],
}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stages = commands.add_parser("stages")
    stages.add_argument("--def", dest="def_file", required=True)
    stages.add_argument("--out", required=True)
    stages.add_argument("--chains", required=True)
    doc = commands.add_parser("report")
    doc.add_argument("--def", dest="def_file", required=True)
    doc.add_argument("--timing", nargs=2, required=True, metavar=("SLOW", "FAST"))
    doc.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "stages":
        layout = Layout(args.def_file)
        write_stages(layout, stage_list(), args.out, args.chains)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
