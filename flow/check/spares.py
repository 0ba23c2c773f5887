#!/usr/bin/env python3
"""Spare cells of a level's final layout: clusters and their mix, ties, reach over the rows and share of the cells."""
import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

from floorplan_check import Unreadable, bbox, read_def, read_lefs

SHARE = 0.01
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
# row points every 2 um, on each row's centre line
STEP = 2.0
SPACER = re.compile(r"fill|decap")
TAP = re.compile(r"tap|endcap", re.I)
SPARE = re.compile(r"^spare_")
MEMBER = re.compile(r"^spare_c(\d{3})_([a-z0-9]+)$")
TIE = re.compile(r"^spare_c(\d{3})_in_lo(\d+)$")


def read_blockages(text, dbu):
    """Hard placement blockages of a DEF, as boxes in um."""
    boxes = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if not re.match(r"\s*-\s+PLACEMENT\b", entry) or re.search(r"\+\s*(SOFT|PARTIAL)\b", entry):
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                x0, y0, x1, y1 = (int(v) / dbu for v in rect.groups())
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return boxes


def keepout(component, masters):
    """A block's box grown by its halo, which the DEF gives in the block's own frame."""
    x0, y0, x1, y1 = bbox(component, masters)
    if not component["halo"]:
        return (x0, y0, x1, y1)
    left, bottom, right, top = component["halo"]
    if component["orient"] in ("FS", "S"):
        bottom, top = top, bottom
    if component["orient"] in ("FN", "S"):
        left, right = right, left
    return (x0 - left, y0 - bottom, x1 + right, y1 + top)


def centre(component, masters):
    x0, y0, x1, y1 = bbox(component, masters)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def envelope(y, centres):
    """Nearest cluster along the line at y, as the lower envelope of the
    parabolas (x - cx)^2 + (y - cy)^2, one per cluster, sorted by cx. Each
    entry holds the x from which its cluster is the nearest."""
    hull = []
    for cx, cy, name in centres:
        height = (y - cy) ** 2
        if hull and hull[-1][0] == cx:
            if hull[-1][1] <= height:
                continue
            hull.pop()
        start = -math.inf
        while hull:
            px, ph = hull[-1][0], hull[-1][1]
            start = (height + cx * cx - ph - px * px) / (2 * (cx - px))
            if start > hull[-1][3]:
                break
            hull.pop()
            start = -math.inf
        hull.append((cx, height, name, start))
    return hull


def row_points(design, site, boxes):
    """Sample points of every row, by the y of their centre line, and the
    count left out under blocks and blockages."""
    dbu = design["dbu"]
    points = defaultdict(list)
    skipped = 0
    for x, y, count, by, step_x, step_y in design["rows"]:
        if by != 1:
            raise Unreadable("a row of %d by %d sites" % (count, by))
        x0 = x / dbu
        x1 = (x + count * step_x) / dbu
        middle = y / dbu + site[1] / 2
        covered = [(b[0], b[2]) for b in boxes if b[1] < middle < b[3]]
        samples = [x0 + k * STEP for k in range(int((x1 - x0) / STEP) + 1)]
        if x1 - samples[-1] > 1e-6:
            samples.append(x1)
        for sample in samples:
            if any(low <= sample <= high for low, high in covered):
                skipped += 1
            else:
                points[middle].append(sample)
    return points, skipped


def farthest_point(points, centres):
    """The row point farthest from its nearest cluster: distance, x, y, cluster."""
    ordered = sorted(centres)
    worst = (-1.0, None, None, None)
    for y, xs in points.items():
        hull = envelope(y, ordered)
        k = 0
        for x in sorted(xs):
            while k + 1 < len(hull) and hull[k + 1][3] <= x:
                k += 1
            cx, height, name, _ = hull[k]
            distance = math.sqrt((x - cx) ** 2 + height)
            if distance > worst[0]:
                worst = (distance, x, y, name)
    return worst


def read_banned(path):
    patterns = []
    for line in open(path):
        fields = line.split()
        if fields:
            patterns.append(fields[0])
    if not patterns:
        raise Unreadable("no cells in %s" % path)
    return patterns


def first(items, count=3):
    items = sorted(items)
    return (": " + ", ".join(items[:count]) + (", ..." if len(items) > count else "")) if items else ""


def check_spares(args, results, figures):
    def check(name, passed, figure):
        results.append(("%s, %s" % (name, args.level), bool(passed), figure))

    mix = {}
    for entry in args.mix:
        kind, _, master = entry.partition("=")
        if not kind or not master:
            raise Unreadable("mix entry %s is not KIND=MASTER" % entry)
        mix[kind] = master
    banned = read_banned(args.banned)
    layers, masters, site = read_lefs(args.lef)
    design = read_def(args.def_file)
    text = open(args.def_file).read()
    blockages = read_blockages(text, design["dbu"])
    components = design["components"]
    declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if int(declared.group(1)) != len(components):
        raise Unreadable("%s declares %s components, %d read" % (args.def_file, declared.group(1), len(components)))
    for component in components.values():
        if component["master"] not in masters:
            raise Unreadable("no LEF for master %s" % component["master"])
        if component["origin"] is None:
            raise Unreadable("an unplaced instance of %s" % component["master"])

    # spares by cluster
    spares = {name: c for name, c in components.items() if SPARE.match(name)}
    clusters = defaultdict(dict)
    ties = defaultdict(dict)
    strays = []
    for name in spares:
        tie = TIE.match(name)
        member = MEMBER.match(name)
        if tie:
            ties[tie.group(1)][name] = spares[name]
        elif member:
            clusters[member.group(1)][member.group(2)] = name
        else:
            strays.append(name)
    indices = sorted(set(clusters) | set(ties))
    members = sum(len(kinds) for kinds in clusters.values())
    tie_count = sum(len(group) for group in ties.values())
    check("spare names", not strays, "%d spare instances outside the cluster names%s" % (len(strays), first(strays)))
    check("spare clusters", clusters, "%d clusters, %d spare cells (%d members, %d input ties)"
          % (len(indices), len(spares), members, tie_count))
    kinds = Counter(kind for group in clusters.values() for kind in group)
    figures.append("spare kinds, %s: %s, input ties %d" % (args.level, ", ".join(
        "%s %d" % (kind, kinds[kind]) for kind in list(mix) + sorted(set(kinds) - set(mix))), tie_count))

    # mix of each cluster
    differing = []
    for index in indices:
        present = {kind: components[name]["master"] for kind, name in clusters[index].items()}
        if present != mix:
            missing = sorted(set(mix) - set(present))
            extra = sorted(set(present) - set(mix))
            other = sorted(k for k in set(mix) & set(present) if present[k] != mix[k])
            differing.append("c%s (%s)" % (index, "; ".join(
                part for part in ("missing " + " ".join(missing) if missing else "",
                                  "extra " + " ".join(extra) if extra else "",
                                  "other master for " + " ".join(other) if other else "") if part)))
    check("spare cluster mix", indices and not differing, "%d of %d clusters differ from the %d kinds%s"
          % (len(differing), len(indices), len(mix), first(differing, 2)))

    # Standard cells are the instances of LEF class CORE without fill, decap
    # and tap cells. Spares and antenna diodes count, blocks do not.
    standard = sum(1 for c in components.values() if masters[c["master"]]["class"] == "CORE"
                   and not SPACER.search(c["master"]) and not TAP.search(c["master"]))
    base = args.cells if args.cells else standard
    share = len(spares) / base if base else 0.0
    check("spare share", share >= SHARE, "%.2f%% (%d spare cells of %d %s, at least %.0f%%)"
          % (share * 100, len(spares), base, "routed standard cells as given" if args.cells else
             "standard cells in the layout (class CORE, fill, decap and taps left out)", SHARE * 100))

    # masters and placement status
    on_banned = sorted("%s %s" % (name, c["master"]) for name, c in spares.items()
                     if any(fnmatch.fnmatchcase(c["master"], pattern) for pattern in banned))
    check("spare masters", not on_banned, "%d spares on a banned master%s" % (len(on_banned), first(on_banned)))
    loose = sorted("%s %s" % (name, c["status"]) for name, c in spares.items() if c["status"] != "FIXED")
    check("spares fixed", not loose, "%d spares not FIXED%s" % (len(loose), first(loose)))

    # connections
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            if SPARE.match(terminal[0]):
                if terminal[0] not in components:
                    raise Unreadable("net %s names %s, which is no instance" % (net, terminal[0]))
                if terminal in net_of:
                    raise Unreadable("%s/%s is on nets %s and %s" % (terminal + (net_of[terminal], net)))
                net_of[terminal] = net
    nets = design["nets"]

    def pins_of(name, direction):
        return [pin for pin, (way, use) in masters[components[name]["master"]]["pins"].items()
                if way == direction and use not in ("POWER", "GROUND")]

    def drivers(net):
        found = []
        for inst, pin in nets[net]:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    found.append((inst, pin))
            elif inst in components and masters[components[inst]["master"]]["pins"].get(pin, ("",))[0] == "OUTPUT":
                found.append((inst, pin))
        return found

    # Members that a metal-only change has taken into use keep only their place.
    used = set(args.used)
    unknown = sorted(used - {name for group in clusters.values() for name in group.values()})
    if used:
        check("spares in use", not unknown, "%d members named as in use, %d of them no spare member%s"
              % (len(used), len(unknown), first(unknown)))

    connected = []
    untied = []
    inputs = 0
    for index in indices:
        for name in clusters[index].values():
            if name in used:
                continue
            for pin in pins_of(name, "OUTPUT"):
                net = net_of.get((name, pin))
                if net and len(nets[net]) > 1:
                    connected.append("%s/%s on %s" % (name, pin, net))
            for pin in pins_of(name, "INPUT"):
                inputs += 1
                net = net_of.get((name, pin))
                sources = drivers(net) if net else []
                if len(sources) != 1 or TIE.match(sources[0][0]) is None or TIE.match(sources[0][0]).group(1) != index:
                    untied.append("%s/%s" % (name, pin))
    check("spare outputs open", not connected, "%d member outputs connected%s" % (len(connected), first(connected, 2)))
    check("spare inputs tied", not untied, "%d of %d member inputs not driven by a tie of their cluster%s"
          % (len(untied), inputs, first(untied)))

    # input ties: master, fanout and loads within their cluster
    overloaded = []
    astray = []
    for index in indices:
        own = set(clusters[index].values())
        for name, component in ties[index].items():
            if component["master"] != TIE_MASTER:
                astray.append("%s is %s" % (name, component["master"]))
            net = net_of.get((name, "L_LO"))
            loads = [t for t in nets[net] if t != (name, "L_LO")] if net else []
            if len(loads) > TIE_FANOUT:
                overloaded.append("%s %d" % (name, len(loads)))
            outside = [inst for inst, _ in loads if inst not in own]
            if outside:
                astray.append("%s reaches %s" % (name, outside[0]))
    widest = max((len(nets[net_of[(n, "L_LO")]]) - 1 for group in ties.values() for n in group if (n, "L_LO") in net_of),
                 default=0)
    check("spare tie fanout", not overloaded, "%d ties over %d loads, widest %d%s"
          % (len(overloaded), TIE_FANOUT, widest, first(overloaded)))
    check("spare ties", not astray, "%d ties not %s or loading outside their cluster%s"
          % (len(astray), TIE_MASTER, first(astray, 2)))

    # Reach is judged over the rows that can hold cells. Points under a block
    # and its halo, or under a hard placement blockage, are left out. Soft
    # and partial blockages stay in, since repair and the clock tree place
    # cells there (the top's channels between partitions carry soft ones).
    boxes = [keepout(c, masters) for c in components.values() if masters[c["master"]]["class"] == "BLOCK"]
    points, skipped = row_points(design, site, boxes + blockages)
    cluster_centres = {}
    for index in indices:
        places = [centre(components[name], masters) for name in clusters[index].values()]
        if places:
            cluster_centres[index] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    centres = [(x, y, index) for index, (x, y) in cluster_centres.items()]
    total = sum(len(xs) for xs in points.values())
    if not total:
        raise Unreadable("no row points outside the blocks")
    if centres:
        distance, x, y, index = farthest_point(points, centres)
        cx, cy = cluster_centres[index]
        figure = "%.1f um at (%.1f, %.1f), nearest cluster c%s at (%.1f, %.1f)" % (distance, x, y, index, cx, cy)
    else:
        distance = math.inf
        figure = "no cluster"
    check("spare reach", distance <= args.reach, "%s; at most %.0f um over %d row points every %.0f um, %d under blocks and blockages left out"
          % (figure, args.reach, total, STEP, skipped))

    # places that the plan gives extra clusters
    for entry in args.near or []:
        label, _, pattern = entry.partition("=")
        pattern = re.compile(pattern)
        places = [centre(c, masters) for name, c in components.items() if pattern.search(name)]
        places += [p["at"] for name, p in design["pins"].items() if pattern.search(name) and p["at"]]
        if not places:
            check("spare places", False, "nothing matches %s for the %s" % (pattern.pattern, label))
            continue
        px = sum(p[0] for p in places) / len(places)
        py = sum(p[1] for p in places) / len(places)
        near = sorted((math.hypot(x - px, y - py), index) for x, y, index in centres)
        within = sum(1 for d, _ in near if d <= args.reach)
        figures.append("spares near the %s, %s: %d clusters within %.0f um of its centre (%.1f, %.1f), nearest c%s at %.1f um"
                       % (label, args.level, within, args.reach, px, py, near[0][1] if near else "-",
                          near[0][0] if near else math.inf))

    # the layout before the kit update
    if args.start:
        start = {name: c for name, c in read_def(args.start)["components"].items() if SPARE.match(name)}
        missing = sorted(set(start) - set(spares))
        added = sorted(set(spares) - set(start))
        changed = sorted(name for name in set(start) & set(spares)
                         if any(start[name][key] != spares[name][key] for key in ("master", "origin", "orient", "status")))
        check("spares kept from the start layout", start and not (missing or added or changed),
              "%d spares at the start, %d missing%s, %d moved or changed%s, %d added%s"
              % (len(start), len(missing), first(missing, 2), len(changed), first(changed, 2), len(added), first(added, 2)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="KIND=MASTER for each member of a cluster")
    parser.add_argument("--banned", required=True, help="the kit update's banned cells, one name or pattern a line")
    parser.add_argument("--reach", type=float, default=100.0, help="um from any row point to a cluster's centre")
    parser.add_argument("--cells", type=int, help="the level's routed standard cells, in place of the layout's count")
    parser.add_argument("--start", help="the DEF before the kit update, whose spares must stay as they are")
    parser.add_argument("--used", nargs="*", default=[], help="spare members that a metal-only change connects")
    parser.add_argument("--near", nargs="*", help="LABEL=PATTERN of instances or pins that should have clusters near")
    args = parser.parse_args()
    results = []
    figures = []
    try:
        check_spares(args, results, figures)
    except (OSError, Unreadable, ValueError, KeyError, IndexError, AttributeError) as error:
        results.append(("spares read, %s" % args.level, False, "%s: %s" % (type(error).__name__, error)))
    for figure in figures:
        print("figure: %s" % figure)
    for name, passed, figure in results:
        print("%s  %-44s %s" % ("PASS" if passed else "FAIL", name, figure))
    return 0 if results and all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
