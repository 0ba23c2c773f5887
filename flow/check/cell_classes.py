#!/usr/bin/env python3
"""Instances and cell area of a level's placed and routed layouts, by the step that put them there."""
import argparse
import json
import os
import re
import sys
from collections import Counter

from floorplan_check import PARTITION_MASTER, SRAM_PATTERN, Unreadable, read_lefs

# rows in print order; fill, macros and partitions stand apart from the total
CLASSES = [
    ("registers", "synthesized registers and clock gates"),
    ("gates", "synthesized gates"),
    ("rebuilt", "gates rebuilt by timing repair"),
    ("scan_enable", "scan-enable tree"),
    ("tie", "tie cells"),
    ("port", "port buffers"),
    ("repair", "setup and electrical repair"),
    ("clock", "clock tree"),
    ("hold", "hold cells"),
    ("antenna", "antenna diodes"),
    ("tap", "tap and end cells"),
    ("spare", "spare cells and their tie cells"),
]
APART = [
    ("fill", "fill and decap"),
    ("macro", "SRAM macros"),
    ("partition", "partitions"),
]
UNCLASSIFIED = "unclassified"

# net groups of repair buffers and resizes, and endpoints of hold cells
GROUPS = {
    "repair": [
        "scan enable", "resets", "test mode",
        "master buses to the partitions", "translated buses to the east ports",
        "master AXI ports", "interconnect AXI ports", "miss and fill link", "memory buses",
        "walk, APB and interrupt ports", "scan chains", "clock-gate enables", "other logic",
    ],
    "hold": [
        "scan ports through partitions", "scan data between registers", "scan ports and registers",
        "memory inputs", "partition inputs", "output ports", "input ports",
        "register data",
    ],
    "antenna": ["router repair", "partition pins", "partition inputs"],
    "clock": ["tree buffers", "memory tree and its delays", "partition clock delays", "clock roots"],
}
GROUP_TAGS = {"repair": "repair", "hold": "hold", "antenna": "diodes", "clock": "clock"}

# instance names that the flow's steps give
NAMED = [
    ("clock", "tree buffers", re.compile(r"^(clkbuf_|clkload|cts_|clock_split\d|register_clock_delay\d)")),
    ("clock", "memory tree and its delays", re.compile(r"^memory_clock_(root|delay|split)")),
    ("clock", "partition clock delays", re.compile(r"^u_tu\d+_clock_delay")),
    ("clock", "clock roots", re.compile(r"^p?clk_root")),
    ("hold", None, re.compile(r"^hold\d")),
    ("scan_enable", None, re.compile(r"^scan_en_(tree_\d+_\d+|leaf_\d+)$")),
    ("port", None, re.compile(r"^(input\d|output\d|port_buffer_)")),
    ("repair", None, re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|clone|gate_clone|memory_output)\d")),
    ("rebuilt", None, re.compile(r"^remap\d")),
    ("tap", None, re.compile(r"^(TAP_|PHY_|WELLTAP_|ENDCAP_)")),
]
ANTENNA_NAMES = [
    ("router repair", re.compile(r"^ANTENNA_")),
    ("partition pins", re.compile(r"^partition_antenna_\d")),
    ("partition inputs", re.compile(r"^input_antenna_\d")),
]
SPACER = re.compile(r"fill|decap")
TIE = re.compile(r"^sg13g2_tie")
DIODE = "sg13g2_antennanp"
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# the flops that the scan swap replaces, and their scan twins
SCAN_CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common", "scan_cells.tcl")


def read_scan_twins(path):
    match = re.search(r"set\s+scan_equivalent\s+\{(.*?)\}", open(path).read(), re.S)
    names = match.group(1).split() if match else []
    if not names or len(names) % 2:
        raise Unreadable("no flop pairs in %s" % path)
    return dict(zip(names[0::2], names[1::2]))


# signals by port or partition pin name
SIGNALS = [
    ("scan_en", re.compile(r"^scan_en$")),
    ("test_mode", re.compile(r"^test_mode$")),
    ("reset", re.compile(r"^(rst_n|presetn)$")),
    ("clock", re.compile(r"^p?clk$")),
    ("master AXI", re.compile(r"^s\d?_axi_")),
    ("translated AXI", re.compile(r"^m\d?_axi_")),
    ("link", re.compile(r"^(miss|fill)_")),
    ("scan port", re.compile(r"^scan_(in|out)")),
    ("walk AXI", re.compile(r"^(w_axi_|apb_|irq$)")),
]


def unescape(name):
    return name.replace("\\", "")


def signal_of(name):
    for signal, pattern in SIGNALS:
        if pattern.match(name):
            return signal
    return "other"


def read_layout(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        if not match:
            raise Unreadable("%s has no %s section" % (path, name))
        parts[name] = (int(match.group(1)), match.group(2))

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", parts["COMPONENTS"][1], re.M):
        components[unescape(match.group(1))] = {"master": match.group(2), "timing": "SOURCE TIMING" in match.group(3)}
    if len(components) != parts["COMPONENTS"][0]:
        raise Unreadable("%s declares %d components, %d read" % (path, parts["COMPONENTS"][0], len(components)))

    ports = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+([^;]*);", parts["PINS"][1], re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        ports[unescape(match.group(1))] = direction.group(1) if direction else "INOUT"
    if len(ports) != parts["PINS"][0]:
        raise Unreadable("%s declares %d pins, %d read" % (path, parts["PINS"][0], len(ports)))

    nets = {}
    for entry in parts["NETS"][1].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = match.group(2).split("+")[0]
        nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin))
                                          for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(nets) != parts["NETS"][0]:
        raise Unreadable("%s declares %d nets, %d read" % (path, parts["NETS"][0], len(nets)))
    return components, ports, nets


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cells[unescape(match.group(2))] = match.group(1)
    return cells


def read_counts(path):
    counts = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise Unreadable("unparsed line in %s: %s" % (path, line.strip()))
        counts[fields[0]] = float(fields[1])
    if "cells" not in counts:
        raise Unreadable("%s gives no cell count" % path)
    return counts


class Layout:
    def __init__(self, path, masters, synthesized):
        self.path = path
        self.masters = masters
        self.components, self.ports, self.nets = read_layout(path)
        for component in self.components.values():
            if component["master"] not in masters:
                raise Unreadable("no LEF for master %s" % component["master"])
        self.synthesized = synthesized
        self.driver = {}
        self.loads = {}
        self.output_net = {}
        for net, terminals in self.nets.items():
            loads = []
            for inst, pin in terminals:
                if inst == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        loads.append((inst, pin))
                    continue
                direction = masters[self.components[inst]["master"]]["pins"].get(pin, ("INOUT", "SIGNAL"))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output_net[inst] = net
                elif direction == "INPUT":
                    loads.append((inst, pin))
            self.loads[net] = loads
        self.input_net = {}
        for net, loads in self.loads.items():
            for inst, pin in loads:
                if inst != "PIN" and PASSING.match(self.components[inst]["master"]):
                    self.input_net[inst] = net
        self.root_memo = {}
        self.leaf_memo = {}

    def area(self, inst):
        width, height = self.masters[self.components[inst]["master"]]["size"]
        return width * height

    def label(self, inst, pin):
        if inst == "PIN":
            return "port " + signal_of(pin)
        master = self.components[inst]["master"]
        if master == PARTITION_MASTER:
            return "partition " + signal_of(pin)
        if SRAM_PATTERN.match(master):
            return "memory"
        if TIE.match(master):
            return "tie"
        if FLOP.match(master):
            return {"RESET_B": "reset pin", "SCD": "scan data", "SCE": "scan enable pin", "D": "register data"}.get(pin, "clock pin")
        if CLOCK_GATE.match(master):
            return {"GATE": "clock-gate enable", "SCE": "scan enable pin"}.get(pin, "clock pin")
        return "logic"

    def root(self, net):
        """The first driver behind a net that is no buffer or inverter."""
        if net in self.root_memo:
            return self.root_memo[net]
        driver = self.driver.get(net)
        if driver is None:
            found = "undriven"
        elif driver[0] != "PIN" and PASSING.match(self.components[driver[0]]["master"]) and driver[0] in self.input_net:
            found = self.root(self.input_net[driver[0]])
        else:
            found = self.label(*driver)
        self.root_memo[net] = found
        return found

    def leaves(self, net):
        """The loads beyond a net's buffers and inverters, by kind."""
        if net in self.leaf_memo:
            return self.leaf_memo[net]
        self.leaf_memo[net] = Counter()
        found = Counter()
        for inst, pin in self.loads.get(net, []):
            if inst != "PIN" and PASSING.match(self.components[inst]["master"]) and inst in self.output_net:
                found.update(self.leaves(self.output_net[inst]))
            else:
                found[self.label(inst, pin)] += 1
        self.leaf_memo[net] = found
        return found

    def repair_group(self, inst):
        net = self.output_net.get(inst)
        if net is None:
            return "other logic"
        source = self.root(self.input_net.get(inst, net)) if inst in self.input_net else self.label(inst, "")
        leaves = self.leaves(net)
        ends = set(leaves) | {source}
        total = sum(leaves.values())
        if source == "port scan_en" or (total and leaves["scan enable pin"] * 2 > total):
            return "scan enable"
        if source == "port reset" or (total and leaves["reset pin"] * 2 > total):
            return "resets"
        if source == "port test_mode":
            return "test mode"
        if ends & {"port master AXI", "partition master AXI"}:
            return "master buses to the partitions" if "partition master AXI" in ends else "master AXI ports"
        if ends & {"port translated AXI", "partition translated AXI"}:
            return "translated buses to the east ports" if "partition translated AXI" in ends else "interconnect AXI ports"
        if ends & {"port link", "partition link"}:
            return "miss and fill link"
        if "memory" in ends:
            return "memory buses"
        if "port walk AXI" in ends:
            return "walk, APB and interrupt ports"
        if ends & {"port scan port", "partition scan port"} or (total and leaves["scan data"] == total):
            return "scan chains"
        if total and leaves["clock-gate enable"] * 2 > total:
            return "clock-gate enables"
        return "other logic"

    def hold_group(self, inst):
        net = self.output_net.get(inst)
        if net is None or inst not in self.input_net:
            return "register data"
        source = self.root(self.input_net[inst])
        leaves = self.leaves(net)
        scan_ends = {"port scan port", "partition scan port"}
        if source in scan_ends and set(leaves) <= scan_ends:
            return "scan ports through partitions"
        if set(leaves) == {"scan data"}:
            return "scan data between registers"
        if source in scan_ends or set(leaves) & scan_ends:
            return "scan ports and registers"
        if "memory" in leaves:
            return "memory inputs"
        if any(leaf.startswith("partition ") for leaf in leaves):
            return "partition inputs"
        if any(leaf.startswith("port ") for leaf in leaves):
            return "output ports"
        if source.startswith("port "):
            return "input ports"
        return "register data"

    def classify(self):
        """Class and group of every instance, and the resized synthesized cells."""
        found = {}
        resized = []
        for inst, component in self.components.items():
            master = component["master"]
            if SPACER.search(master):
                found[inst] = ("fill", None)
            elif inst.startswith("spare_"):
                found[inst] = ("spare", None)
            elif SRAM_PATTERN.match(master):
                found[inst] = ("macro", None)
            elif master == PARTITION_MASTER:
                found[inst] = ("partition", None)
            elif TIE.match(master):
                found[inst] = ("tie", None)
            elif master == DIODE:
                group = next((group for group, pattern in ANTENNA_NAMES if pattern.match(inst)), None)
                found[inst] = ("antenna", group) if group else (UNCLASSIFIED, None)
            elif DELAY_CELL.match(master):
                found[inst] = ("hold", self.hold_group(inst))
            elif inst in self.synthesized and not component["timing"]:
                if FLOP.match(master) or CLOCK_GATE.match(master):
                    found[inst] = ("registers", None)
                else:
                    found[inst] = ("gates", None)
                if master != self.synthesized[inst]:
                    resized.append(inst)
            else:
                found[inst] = (UNCLASSIFIED, None)
                for kind, group, pattern in NAMED:
                    if pattern.match(inst):
                        found[inst] = (kind, group)
                        break
                kind = found[inst][0]
                if kind == "repair":
                    found[inst] = (kind, self.repair_group(inst))
                elif kind == "hold":
                    found[inst] = (kind, self.hold_group(inst))
        return found, resized


def measure(path, masters, synthesized):
    layout = Layout(path, masters, synthesized)
    found, resized = layout.classify()
    rows = {}
    for inst, (kind, group) in found.items():
        for key in ([kind] + ([kind + "/" + group] if group else [])):
            count, area = rows.get(key, (0, 0.0))
            rows[key] = (count + 1, area + layout.area(inst))
    resizes = {}
    for inst in resized:
        width, height = masters[synthesized[inst]]["size"]
        before = width * height
        group = layout.repair_group(inst)
        count, area = resizes.get(group, (0, 0.0))
        resizes[group] = (count + 1, area + layout.area(inst) - before)
    kept = sum(1 for inst, (kind, _) in found.items() if kind in ("registers", "gates"))
    registers = sum(1 for inst, component in layout.components.items()
                    if found[inst][0] == "registers" and FLOP.match(component["master"]))
    examples = sorted(inst for inst, (kind, _) in found.items() if kind == UNCLASSIFIED)
    return {
        "def": path,
        "rows": rows,
        "resizes": resizes,
        "kept": kept,
        "registers": registers,
        "unclassified": examples,
    }


def total(result):
    keys = [key for key, _ in CLASSES] + [UNCLASSIFIED]
    return (sum(result["rows"].get(key, (0, 0.0))[0] for key in keys),
            sum(result["rows"].get(key, (0, 0.0))[1] for key in keys))


def row_names(results):
    names = []
    for key, title in CLASSES:
        names.append((key, title, False))
        for group in GROUPS.get(key, []):
            if any(key + "/" + group in result["rows"] for result in results):
                names.append((key + "/" + group, group, True))
    return names


def print_table(level, stages):
    results = [result for _, result in stages]
    width = 48
    print("cells of %s by class, %s" % (level, ", ".join("%s %s" % (stage, result["def"]) for stage, result in stages)))
    print()
    print("%-*s" % (width, "class") + "".join("%22s" % stage for stage, _ in stages))
    print("%-*s" % (width, "") + "".join("%9s %12s" % ("cells", "um2") for _ in stages))

    def line(title, values):
        print("%-*s" % (width, title) + "".join("%9s %12s" % ("{:,}".format(count), "{:,.0f}".format(area))
                                                  for count, area in values))

    for key, title, indented in row_names(results):
        line(("    " if indented else "") + title, [result["rows"].get(key, (0, 0.0)) for result in results])
    line(UNCLASSIFIED, [result["rows"].get(UNCLASSIFIED, (0, 0.0)) for result in results])
    line("total", [total(result) for result in results])
    for key, title in APART:
        line(title + " (apart)", [result["rows"].get(key, (0, 0.0)) for result in results])
    print()
    groups = sorted(set(group for result in results for group in result["resizes"]),
                    key=lambda group: GROUPS["repair"].index(group))
    if groups:
        print("%-*s" % (width, "resized synthesized cells, by net") + "".join("%9s %12s" % ("cells", "um2 added") for _ in stages))
        for group in groups:
            line("    " + group, [result["resizes"].get(group, (0, 0.0)) for result in results])
        line("total", [(sum(count for count, _ in result["resizes"].values()),
                        sum(area for _, area in result["resizes"].values())) for result in results])
        print()


def list_table(saved):
    """The classes of every saved level and stage as one table for the plan."""
    columns = [(level, stage, result) for level, stages in saved for stage, result in stages]
    print(".. list-table:: Cells by class")
    print("   :header-rows: 1")
    print()
    print("   * - Class")
    for level, stage, _ in columns:
        print("     - ``%s`` %s" % (level, stage))

    def cells(values):
        return "".join("\n     - %s" % ("{:,}".format(count) if count else "0") for count in values)

    for key, title, indented in row_names([result for _, _, result in columns]):
        text = "%s (%s)" % (title, GROUP_TAGS[key.split("/")[0]]) if indented else title
        counts = [result["rows"].get(key, (0, 0.0))[0] for _, _, result in columns]
        if not any(counts):
            continue
        print("   * - %s%s" % (text, cells(counts)))
    print("   * - total%s" % cells([total(result)[0] for _, _, result in columns]))
    print("   * - cell area of the total (um2)%s" % "".join("\n     - {:,.0f}".format(total(result)[1])
                                                            for _, _, result in columns))
    for key, title in APART:
        print("   * - %s, apart%s" % (title, cells([result["rows"].get(key, (0, 0.0))[0] for _, _, result in columns])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level")
    parser.add_argument("--placed", help="placed DEF")
    parser.add_argument("--routed", help="routed DEF")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--synth", help="the level's synthesis folder, with counts.txt and LEVEL.v")
    parser.add_argument("--save", help="keep the counts as JSON for --list-table")
    parser.add_argument("--list-table", nargs="+", metavar="JSON",
                        help="print saved counts of one or more levels as a table for the plan")
    args = parser.parse_args()

    if args.list_table:
        try:
            saved = []
            for path in args.list_table:
                with open(path) as handle:
                    content = json.load(handle)
                saved.append((content["level"], content["stages"]))
        except (OSError, ValueError, KeyError) as error:
            print("FAIL  cell classes: %s: %s" % (type(error).__name__, error))
            return 1
        list_table(saved)
        return 0

    if not (args.level and args.lef and args.synth and (args.placed or args.routed)):
        parser.error("--level, --lef, --synth and --placed or --routed are needed")
    name = "cell classes, %s" % args.level
    try:
        layers, masters, site = read_lefs(args.lef)
        counts = read_counts(os.path.join(args.synth, "counts.txt"))
        netlist = read_netlist(os.path.join(args.synth, args.level + ".v"))
        scan_twin = read_scan_twins(SCAN_CELLS)
        synthesized = {inst: scan_twin.get(master, master) for inst, master in netlist.items()
                       if master in masters and masters[master]["class"] == "CORE"}
        if len(synthesized) != int(counts["cells"]):
            raise Unreadable("the netlist holds %d cells, counts.txt %d" % (len(synthesized), counts["cells"]))
        stages = []
        for stage, path in (("placed", args.placed), ("routed", args.routed)):
            if path:
                stages.append((stage, measure(path, masters, synthesized)))
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print("FAIL  %-44s %s: %s" % (name, type(error).__name__, error))
        return 1

    print_table(args.level, stages)
    synthesized_flops = sum(1 for master in synthesized.values() if FLOP.match(master))
    tied = sum(1 for master in synthesized.values() if TIE.match(master))
    failed = False
    for stage, result in stages:
        print("%s: %s of the %s synthesized cells kept, %s taken out or rebuilt (tie cells apart, %d),"
              " %s gates rebuilt; registers %s of %s"
              % (stage, "{:,}".format(result["kept"]), "{:,}".format(int(counts["cells"])),
                 "{:,}".format(int(counts["cells"]) - tied - result["kept"]), tied,
                 "{:,}".format(result["rows"].get("rebuilt", (0, 0.0))[0]),
                 "{:,}".format(result["registers"]), "{:,}".format(synthesized_flops)))
        instances = total(result)[0]
        if result["unclassified"]:
            print("FAIL  %-44s %s: %d instances unclassified, such as %s"
                  % (name, stage, len(result["unclassified"]), ", ".join(result["unclassified"][:5])))
            failed = True
        else:
            print("PASS  %-44s %s: 0 unclassified of %d instances" % (name, stage, instances))
    if failed:
        return 1
    if args.save:
        with open(args.save, "w") as handle:
            json.dump({"level": args.level, "stages": stages}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
