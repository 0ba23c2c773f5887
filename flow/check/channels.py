#!/usr/bin/env python3
"""Widths of the channels between the partitions of the top's final layout."""
import argparse
import sys

from floorplan_check import PARTITION_MASTER, Unreadable, bbox, core_of, read_def, read_lefs

# Plain channels between partitions are at most 60 um wide, and the channel
# under the lowest partition, which takes its south-edge pins, keeps to the
# same width.
MAX_CHANNEL = 60.0


def facing(a, b, axis):
    """True where two boxes overlap along the axis other than the one that parts them."""
    low, high = (0, 2) if axis == "y" else (1, 3)
    return min(a[high], b[high]) - max(a[low], b[low]) > 1e-6


def channels(boxes):
    """Each gap between two partitions that face each other with none between."""
    found = []
    for axis, start, end in (("y", 1, 3), ("x", 0, 2)):
        for a, box_a in boxes.items():
            for b, box_b in boxes.items():
                if a == b or not facing(box_a, box_b, axis) or box_b[start] < box_a[end] - 1e-6:
                    continue
                between = [c for c, box_c in boxes.items() if c not in (a, b) and facing(box_a, box_c, axis)
                           and facing(box_b, box_c, axis) and box_c[start] >= box_a[end] - 1e-6
                           and box_c[end] <= box_b[start] + 1e-6]
                if not between:
                    found.append((a, b, box_b[start] - box_a[end]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    results = []
    try:
        layers, masters, site = read_lefs(args.lef)
        design = read_def(args.def_file)
        partitions = {name: c for name, c in design["components"].items() if c["master"] == PARTITION_MASTER}
        if len(partitions) < 2:
            raise Unreadable("%d partitions in %s" % (len(partitions), args.def_file))
        boxes = {name: bbox(c, masters) for name, c in partitions.items()}
        gaps = sorted(channels(boxes), key=lambda gap: boxes[gap[0]][1])
        widest = max((width for _, _, width in gaps), default=None)
        results.append(("channels between partitions",
                        len(gaps) >= len(partitions) - 1 and all(0 < width <= MAX_CHANNEL for _, _, width in gaps),
                        "%s um (at most %.0f)" % (", ".join("%s-%s %.2f" % gap for gap in gaps) or "none found", MAX_CHANNEL)
                        + ("" if widest is None else ", widest %.2f um" % widest)))
        lowest = min(boxes, key=lambda name: boxes[name][1])
        south = boxes[lowest][1] - core_of(design)[1]
        results.append(("channel under %s" % lowest, 0 < south <= MAX_CHANNEL, "%.2f um (at most %.0f)" % (south, MAX_CHANNEL)))
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        results.append(("channels read", False, "%s: %s" % (type(error).__name__, error)))
    for name, passed, figure in results:
        print("%s  %-44s %s" % ("PASS" if passed else "FAIL", name, figure))
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
