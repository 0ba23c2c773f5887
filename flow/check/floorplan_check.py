#!/usr/bin/env python3
"""Holds a placed DEF of smmu or smmu_tu to the floorplan and scan targets of the plan."""
import argparse
import re
import sys
from collections import defaultdict

# targets of the plan, by level
TARGETS = {
    "smmu": {
        "utilization": 0.52,
        "max_layer": "Metal5",
        "supply_layers": {"Metal5", "TopMetal1", "TopMetal2"},
        "chains": {"clk": 4, "pclk": 1},
        "sides": [(r"^s[0-3]_axi_", "west"), (r"^m[0-3]_axi_", "east"), (r".", "south")],
    },
    "smmu_tu": {
        "utilization": 0.58,
        "max_layer": "Metal4",
        "supply_layers": {"Metal5"},
        "chains": {"clk": 4},
        "sides": [(r"^s_axi_", "west"), (r"^m_axi_", "east"), (r".", "south")],
    },
}

# The outline is derived from the synthesized area grown as placement showed,
# in whole rows and sites. The clock tree and hold buffers still to come, and a
# netlist that moves between runs, change the top's cell area by up to a fifth,
# which is about 2.3 points at the top. Three points are allowed.
UTILIZATION_TOLERANCE = 0.03
MAX_CHANNEL = 60.0
# about 1.5 times as wide as tall, read as 1.45 to 1.6
ASPECT = (1.45, 1.6)
# the partition's miss and fill pins keep to this eastern share of its south edge
LINK_SHARE = 0.4
SRAM_PATTERN = re.compile(r"^RM_IHPSG13_")
PARTITION_MASTER = "smmu_tu"
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

results = []


def check(name, passed, figure):
    results.append((name, bool(passed), figure))


class Unreadable(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable("the flow settings have no %s" % name)
    return settings[name]


def read_lefs(paths):
    layers = []
    masters = {}
    site = None
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if match.group(1) == "CoreSite" and size:
                site = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    if not layers or site is None:
        raise Unreadable("no routing layers or no CoreSite in the LEF files")
    return layers, masters, site


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        if not match:
            raise Unreadable("DEF has no %s section" % name)
        found[name] = match.group(1)
    return found


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable("DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "die": tuple(int(v) / dbu for v in die.groups())}
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Unreadable("DEF has no rows")
    design["rows"] = [tuple(int(v) for v in row) for row in rows]
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        rest = match.group(3)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / dbu for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        rest = match.group(3)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        use = re.search(r"USE\s+(\w+)", rest)
        pins[match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    wire_layers = defaultdict(int)
    for entry in parts["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head = body.split("+")[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            wire_layers[layer] += 1
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+\s*POLYGON|\+\s*RECT)\s+(\S+)", parts["SPECIALNETS"]))
    return design


def bbox(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise Unreadable("no LEF for master %s" % component["master"])
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def core_of(design):
    dbu = design["dbu"]
    xs = [row[0] / dbu for row in design["rows"]]
    ys = [row[1] / dbu for row in design["rows"]]
    x_end = [(row[0] + row[2] * row[4]) / dbu for row in design["rows"]]
    return min(xs), min(ys), max(x_end), max(ys)


def check_placement(level, design, masters, site, settings):
    target = TARGETS[level]
    components = design["components"]
    die = design["die"]
    unplaced = [name for name, comp in components.items() if comp["origin"] is None]
    check("every instance placed", not unplaced, "%d unplaced" % len(unplaced))
    if unplaced:
        return

    sram = {n: c for n, c in components.items() if SRAM_PATTERN.match(c["master"])}
    partitions = {n: c for n, c in components.items() if c["master"] == PARTITION_MASTER}
    blocks = dict(sram, **partitions)

    # utilization: own cells and macros over the core less the partitions
    core = core_of(design)
    row_height = site[1]
    core_box = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    partition_area = 0.0
    macro_area = 0.0
    cell_area = 0.0
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if master is None:
            raise Unreadable("no LEF for master %s" % comp["master"])
        area = master["size"][0] * master["size"][1]
        if name in partitions:
            partition_area += area
        elif name in sram:
            macro_area += area
        elif re.search(r"fill|decap", comp["master"]):
            continue
        else:
            cell_area += area
    free = core_area - partition_area
    utilization = (cell_area + macro_area) / free
    check("utilization", abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
          "%.1f%% (target %.0f%% +- %.0f points; cells %.0f um2, macros %.0f um2, core less partitions %.0f um2)"
          % (utilization * 100, target["utilization"] * 100, UTILIZATION_TOLERANCE * 100, cell_area, macro_area, free))

    # macros and partitions: inside, on the grid, apart
    boxes = {name: bbox(comp, masters) for name, comp in blocks.items()}
    outside = [n for n, b in boxes.items() if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    check("blocks inside the die", not outside, "%d of %d outside" % (len(outside), len(boxes)))
    off_grid = [n for n, c in blocks.items()
                if not (on_grid(c["origin"][0], 0.005) and on_grid(c["origin"][1], 0.005)
                        and on_grid(c["origin"][0] - core[0], site[0]) and on_grid(c["origin"][1] - core[1], site[1]))]
    check("blocks on the site grid", not off_grid, "%d off grid%s" % (len(off_grid), (": " + off_grid[0]) if off_grid else ""))
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    check("blocks apart", not overlaps, "%d overlaps%s" % (len(overlaps), (": %s %s" % overlaps[0]) if overlaps else ""))
    unfixed = [n for n, c in blocks.items() if c["status"] != "FIXED"]
    check("blocks fixed", not unfixed, "%d not fixed" % len(unfixed))

    if level == "smmu":
        check_top_blocks(design, masters, site, settings, sram, partitions, boxes, core_box)
    elif blocks:
        check("no blocks in the partition", False, "%d blocks" % len(blocks))


def check_top_blocks(design, masters, site, settings, sram, partitions, boxes, core_box):
    components = design["components"]
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check("die aspect", ASPECT[0] <= aspect <= ASPECT[1], "%.2f x %.2f mm, %.2f (plan %.2f to %.2f)"
          % ((die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000, aspect, ASPECT[0], ASPECT[1]))
    check("eleven SRAMs", len(sram) == 11, "%d" % len(sram))
    check("four partitions", len(partitions) == 4, "%d" % len(partitions))
    if len(sram) != 11 or len(partitions) != 4:
        return

    # partitions: one column, R0, narrow channels, u_tu0 at the south
    orients = {ORIENT.get(c["orient"], c["orient"]) for c in partitions.values()}
    check("partitions R0", orients == {"R0"}, ", ".join(sorted(orients)))
    column = sorted(partitions, key=lambda n: boxes[n][1])
    check("u_tu0 at the south, u_tu3 at the north", column == ["u_tu0", "u_tu1", "u_tu2", "u_tu3"], " ".join(column))
    lefts = {round(boxes[n][0], 3) for n in column}
    check("partitions in one column", len(lefts) == 1, "x %s" % ", ".join("%.2f" % v for v in sorted(lefts)))
    channels = [boxes[b][1] - boxes[a][3] for a, b in zip(column, column[1:])]
    check("channels between partitions", all(0 < c <= MAX_CHANNEL for c in channels),
          ", ".join("%.2f" % c for c in channels) + " um (at most %.0f)" % MAX_CHANNEL)
    south = boxes[column[0]][1] - core_box[1]
    check("channel under u_tu0", 0 < south <= MAX_CHANNEL, "%.2f um" % south)

    # SRAMs: R0 or MX, pin edges facing a band, halos kept clear
    macro_halo = float(setting(settings, "SMMU_MACRO_HALO"))
    # bands end on whole rows, so they may be one row wider than set
    band = float(setting(settings, "SMMU_MACRO_BAND")) + site[1]
    bad_orient = [n for n, c in sram.items() if ORIENT.get(c["orient"]) not in ("R0", "MX")]
    check("SRAMs R0 or MX", not bad_orient, "%d others" % len(bad_orient))
    lonely = []
    for name, comp in sram.items():
        if ORIENT.get(comp["orient"]) != "MX":
            continue
        box = boxes[name]
        above = [n for n in sram if n != name and boxes[n][1] >= box[3] - 1e-6
                 and min(boxes[n][2], box[2]) - max(boxes[n][0], box[0]) > 1.0]
        nearest = min(above, key=lambda n: boxes[n][1], default=None)
        if nearest is None or ORIENT.get(sram[nearest]["orient"]) != "R0" or boxes[nearest][1] - box[3] > band:
            lonely.append(name)
    mirrored = sum(1 for c in sram.values() if ORIENT.get(c["orient"]) == "MX")
    check("MX rows face an R0 row across one band", mirrored > 0 and not lonely,
          "%d MX macros, %d without a facing R0 row within %.0f um" % (mirrored, len(lonely), band))
    # A halo is given in the macro's own frame, where its pins are at the bottom.
    short_halo = []
    for name, comp in sram.items():
        halo = comp["halo"]
        if halo is None or min(halo[0], halo[2], halo[3]) < macro_halo - 1e-6:
            short_halo.append(name)
    check("SRAM halos", not short_halo, "%d of 11 below %.1f um on the non-pin sides" % (len(short_halo), macro_halo))
    # Only a legalized placement can be held to them, since global placement
    # still lets cells overlap the blocks.
    keepouts = []
    for name, comp in sram.items():
        if comp["halo"]:
            left, bottom, right, top = comp["halo"]
            if comp["orient"] in ("FS", "S"):
                bottom, top = top, bottom
            if comp["orient"] in ("FN", "S"):
                left, right = right, left
            box = boxes[name]
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    keepouts += [boxes[p] for p in partitions]
    cells = {n: c for n, c in components.items() if n not in sram and n not in partitions}
    off_rows = sum(1 for c in cells.values()
                   if not (on_grid(c["origin"][0] - core_box[0], site[0]) and on_grid(c["origin"][1] - core_box[1], site[1])))
    if off_rows:
        check("keep-outs clear of cells", False, "placement not legalized (%d cells off the rows), so not judged" % off_rows)
        return
    intruders = sum(1 for c in cells.values() if any(overlap(bbox(c, masters), keep) for keep in keepouts))
    check("keep-outs clear of cells", intruders == 0, "%d cells inside a halo or a partition" % intruders)


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(level, design, masters, layers, settings):
    target = TARGETS[level]
    die = design["die"]
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal.items() if p["at"] is None]
    check("pins placed", not unplaced, "%d of %d unplaced" % (len(unplaced), len(signal)))
    wrong = []
    for name, pin in signal.items():
        if pin["at"] is None:
            continue
        for pattern, side in target["sides"]:
            if re.search(pattern, name):
                if side_of(pin["at"], die) != side:
                    wrong.append(name)
                break
    check("pin sides", not wrong and signal, "%d of %d on the wrong edge%s"
          % (len(wrong), len(signal), (": " + wrong[0]) if wrong else ""))

    if level == "smmu_tu":
        link = {n: p for n, p in signal.items() if re.match(r"^(miss|fill)_", n) and p["at"]}
        west = die[2] - LINK_SHARE * (die[2] - die[0])
        astray = sorted(n for n, p in link.items() if p["at"][0] < west)
        check("link pins on the east of the south edge", link and not astray,
              "%d of %d west of x = %.1f um%s" % (len(astray), len(link), west, (": " + astray[0]) if astray else ""))

    if level == "smmu":
        # each unit's ports at the height of its own partition
        boxes = {n: bbox(c, masters) for n, c in design["components"].items() if c["master"] == PARTITION_MASTER}
        astray = []
        for name, pin in signal.items():
            match = re.match(r"^[sm]([0-3])_axi_", name)
            if match and pin["at"] and "u_tu" + match.group(1) in boxes:
                box = boxes["u_tu" + match.group(1)]
                if not box[1] <= pin["at"][1] <= box[3]:
                    astray.append(name)
        check("AXI pins at their partition's height", not astray, "%d astray%s" % (len(astray), (": " + astray[0]) if astray else ""))

    # routing layers
    max_layer = target["max_layer"]
    allowed = layers[: layers.index(max_layer) + 1]
    check("flow's top routing layer", setting(settings, "MAX_ROUTING_LAYER") == max_layer,
          "MAX_ROUTING_LAYER %s (plan %s)" % (settings["MAX_ROUTING_LAYER"], max_layer))
    high_pins = [n for n, p in signal.items() if p["layer"] not in allowed]
    check("pin layers", not high_pins, "%d pins above %s" % (len(high_pins), max_layer))
    high_wires = {l: c for l, c in design["wire_layers"].items() if l not in allowed}
    check("signal wires", not high_wires, ("none above %s" % max_layer) if not high_wires else
          ", ".join("%s: %d" % item for item in sorted(high_wires.items())))
    supply = design["supply_layers"] & set(layers)
    highest = max(target["supply_layers"], key=layers.index)
    above = {l for l in supply if layers.index(l) > layers.index(highest)}
    check("supply grid layers", target["supply_layers"] <= supply and not above,
          "grid on %s (plan %s, none above %s)" % (" ".join(sorted(supply, key=layers.index)),
                                                   " ".join(sorted(target["supply_layers"], key=layers.index)), highest))


def check_scan(level, design, masters):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    target = TARGETS[level]

    driver_of = {}
    loads = defaultdict(list)
    net_of = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                direction = pins.get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver_of[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            if master is None:
                raise Unreadable("net %s reaches %s, which has no LEF" % (net, inst))
            direction = master["pins"].get(pin, ("INOUT", ""))[0]
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_scan_flop(inst):
        master = masters[components[inst]["master"]]
        return "SCD" in master["pins"] and "SCE" in master["pins"]

    def single_input(inst):
        master = masters[components[inst]["master"]]
        inputs = [p for p, (d, u) in master["pins"].items() if d == "INPUT" and u == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_of(inst):
        pin = "CLK"
        for _ in range(200):
            net = net_of.get((inst, pin))
            if net is None:
                return None
            source = driver_of.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            master = masters[components[inst]["master"]]
            pin = "CLK" if "CLK" in master["pins"] else single_input(inst)
            if pin is None:
                return None
        return None

    # spare flops stay off the chains, with their scan pins tied
    flops = [n for n in components if is_scan_flop(n) and not n.startswith("spare_")]
    check("scan flops present", flops, "%d scan flops" % len(flops))
    if not flops:
        check("scan chains stitched", False, "no scan flop, so no chain to trace")
        return

    # trace each chain from its scan_in port through SCD pins, buffers and partitions
    chains = {}
    on_chain = set()
    for port in sorted(p for p in pins if re.match(r"^scan_in\[\d+\]$", p)):
        bit = port[port.index("[") + 1:-1]
        net = pins[port]["net"]
        members = []
        clocks = set()
        end = None
        through = None
        hops = 0.0
        previous = None
        for _ in range(len(components) + 2):
            step = None
            # look through buffers and inverters for the next scan pin
            frontier = [net]
            seen = set()
            while frontier and step is None and end is None:
                current = frontier.pop(0)
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if re.match(r"^scan_out\[\d+\]$", pin):
                            end = pin
                    elif components[inst]["master"] == PARTITION_MASTER and pin.startswith("scan_in"):
                        step = (inst, pin.replace("scan_in", "scan_out"))
                        through = inst
                    elif pin == "SCD" and is_scan_flop(inst):
                        step = (inst, "Q")
                    if step or end:
                        break
                if step is None and end is None:
                    for inst, pin in loads.get(current, []):
                        if inst != "PIN" and not is_scan_flop(inst) and single_input(inst) == pin \
                                and re.search(r"buf|inv", components[inst]["master"]):
                            outputs = [p for p, (d, u) in masters[components[inst]["master"]]["pins"].items() if d == "OUTPUT"]
                            if outputs and (inst, outputs[0]) in net_of:
                                frontier.append(net_of[(inst, outputs[0])])
            if end or step is None:
                break
            inst, out_pin = step
            if is_scan_flop(inst):
                members.append(inst)
                on_chain.add(inst)
                clocks.add(clock_of(inst))
                if previous:
                    a, b = components[previous]["origin"], components[inst]["origin"]
                    hops += abs(a[0] - b[0]) + abs(a[1] - b[1])
                previous = inst
            net = net_of.get((inst, out_pin))
            if net is None and is_scan_flop(inst):
                net = net_of.get((inst, "Q_N"))
            if net is None:
                break
        chains[bit] = {"port": port, "end": end, "members": members, "clocks": clocks, "through": through, "hops": hops}

    own = {b: c for b, c in chains.items() if c["through"] is None and c["members"]}
    broken = [c["port"] for c in chains.values() if c["end"] is None]
    check("chains reach a scan_out", not broken, "%d broken%s" % (len(broken), (": " + broken[0]) if broken else ""))
    mixed = [c["port"] for c in own.values() if len(c["clocks"]) != 1 or None in c["clocks"]]
    check("no chain mixes clocks", not mixed, "%d mixed or untraced%s" % (len(mixed), (": " + mixed[0]) if mixed else ""))
    counts = defaultdict(int)
    for c in own.values():
        if len(c["clocks"]) == 1:
            counts[next(iter(c["clocks"]))] += 1
    check("chains per clock", dict(counts) == target["chains"],
          ", ".join("%s: %d" % item for item in sorted(counts.items())) + " (plan " +
          ", ".join("%s: %d" % item for item in sorted(target["chains"].items())) + ")")
    missing = len(flops) - len(on_chain)
    check("every scan flop on a chain", missing == 0, "%d of %d off the chains" % (missing, len(flops)))
    synchronizer_ends = [c["port"] for c in own.values() if c["members"] and re.search(r"sync\w*[./]first$", c["members"][-1])]
    check("no chain ends on a synchronizer's first stage", not synchronizer_ends, "%d" % len(synchronizer_ends))
    for bit, c in sorted(own.items(), key=lambda item: int(item[0])):
        print("chain %-12s %5d flops on %-5s to %-13s %9.0f um of hops"
              % (c["port"], len(c["members"]), ",".join(sorted(map(str, c["clocks"]))), c["end"], c["hops"]))
    if level == "smmu":
        through = defaultdict(int)
        for c in chains.values():
            if c["through"]:
                through[c["through"]] += 1
        check("partition chains wired through", dict(through) == {"u_tu%d" % k: 4 for k in range(4)},
              ", ".join("%s: %d" % item for item in sorted(through.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        settings = read_config(args.config)
        layers, masters, site = read_lefs(args.lef)
        design = read_def(args.def_file)
        check_placement(args.level, design, masters, site, settings)
        check_pins(args.level, design, masters, layers, settings)
        check_scan(args.level, design, masters)
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        check("inputs readable", False, "%s: %s" % (type(error).__name__, error))
    for name, passed, figure in results:
        print("%s  %-48s %s" % ("PASS" if passed else "FAIL", name, figure))
    failed = sum(1 for _, passed, _ in results if not passed)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
