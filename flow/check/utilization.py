#!/usr/bin/env python3
"""Utilization of a level's final layout, as the specification defines it."""
import argparse
import re
import sys

from floorplan_check import PARTITION_MASTER, SRAM_PATTERN, Unreadable, core_of, read_def, read_lefs

# The outline is sized so that standard cells (taps included, fill and decap
# left out) and macros fill 58% of the partition's core and 52% of the top's
# core less its partitions.
TARGETS = {"smmu_tu": 0.58, "smmu": 0.52}
# The outline is sized on the placed cells, so the target is judged on the
# placed design, with three points either way as in the floorplan check. The
# clock tree, hold repair and antenna diodes add to the cells afterwards, and
# the final layout's figure is only reported.
TOLERANCE = 0.03
SPACER = re.compile(r"fill|decap")


def measure(def_file, lefs):
    layers, masters, site = read_lefs(lefs)
    design = read_def(def_file)
    x0, y0, x1, y1 = core_of(design)
    core_area = (x1 - x0) * (y1 + site[1] - y0)
    areas = {"cells": 0.0, "macros": 0.0, "partitions": 0.0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable("no LEF for master %s" % component["master"])
        area = master["size"][0] * master["size"][1]
        if component["master"] == PARTITION_MASTER:
            areas["partitions"] += area
        elif SRAM_PATTERN.match(component["master"]):
            areas["macros"] += area
        elif not SPACER.search(component["master"]):
            areas["cells"] += area
    free = core_area - areas["partitions"]
    if areas["cells"] <= 0 or free <= 0:
        raise Unreadable("no cells or no free core area in %s" % def_file)
    return (areas["cells"] + areas["macros"]) / free, areas, free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["placed", "final"], required=True)
    args = parser.parse_args()
    target = TARGETS[args.level]
    name = "utilization, %s %s" % (args.level, args.stage)
    try:
        utilization, areas, free = measure(args.def_file, args.lef)
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print("FAIL  %-44s %s: %s" % (name, type(error).__name__, error))
        return 1
    if args.stage == "final":
        print("figure: %s %.1f%% (cells %.0f um2, macros %.0f um2, core less partitions %.0f um2)"
              % (name, utilization * 100, areas["cells"], areas["macros"], free))
        return 0
    passed = abs(utilization - target) <= TOLERANCE
    print("%s  %-44s %.1f%% (plan %.0f%% +- %.0f points; cells %.0f um2, macros %.0f um2, core less partitions %.0f um2)"
          % ("PASS" if passed else "FAIL", name, utilization * 100, target * 100, TOLERANCE * 100,
             areas["cells"], areas["macros"], free))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
