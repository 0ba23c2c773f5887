#!/usr/bin/env python3
"""Share of a level's standard-cell area that hold repair takes in its final layout."""
import argparse
import re
import sys

from floorplan_check import PARTITION_MASTER, SRAM_PATTERN, Unreadable, read_def, read_lefs

# Hold buffers stay under 8% of the level's standard-cell area (taps
# included, fill and decap left out). They are the instances that hold repair
# inserted, which it names hold*, and every delay cell wherever it came from.
LIMIT = 0.08
HOLD_NAME = re.compile(r"^hold")
DELAY_CELL = re.compile(r"dlygate")
SPACER = re.compile(r"fill|decap")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    name = "hold buffers, %s" % args.level
    try:
        layers, masters, site = read_lefs(args.lef)
        design = read_def(args.def_file)
        cell_area = 0.0
        hold_area = 0.0
        counts = {"hold": 0, "delay": 0}
        for instance, component in design["components"].items():
            master = component["master"]
            if master == PARTITION_MASTER or SRAM_PATTERN.match(master) or SPACER.search(master):
                continue
            if master not in masters:
                raise Unreadable("no LEF for master %s" % master)
            area = masters[master]["size"][0] * masters[master]["size"][1]
            cell_area += area
            if HOLD_NAME.match(instance) or DELAY_CELL.search(master):
                hold_area += area
                counts["delay" if DELAY_CELL.search(master) else "hold"] += 1
        if cell_area <= 0:
            raise Unreadable("no standard cells in %s" % args.def_file)
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print("FAIL  %-44s %s: %s" % (name, type(error).__name__, error))
        return 1
    share = hold_area / cell_area
    passed = share < LIMIT
    print("%s  %-44s %.2f%% of %.0f um2 (under %.0f%%; %d hold* buffers and %d delay cells, %.0f um2)"
          % ("PASS" if passed else "FAIL", name, share * 100, cell_area, LIMIT * 100, counts["hold"], counts["delay"], hold_area))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
