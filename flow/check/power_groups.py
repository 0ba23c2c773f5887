#!/usr/bin/env python3
"""Power of one sign-off configuration by group of instances, from its power check's instance table."""
import argparse
import json
import math
import re
import sys

from cell_classes import CLOCK_GATE, FLOP, NAMED
from floorplan_check import PARTITION_MASTER, SRAM_PATTERN, Unreadable

GROUPS = [
    ("clock", "clock tree"),
    ("registers", "registers and clock gates"),
    ("sram", "SRAMs"),
    ("partitions", "partitions"),
    ("other", "other logic"),
]
CLOCK_NAMES = [pattern for kind, _, pattern in NAMED if kind == "clock"]
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
PARTITION_NOTE = re.compile(r"each %s counts with the ([0-9.]+) mW of its own run" % PARTITION_MASTER)


def group_of(instance, cell):
    if SRAM_PATTERN.match(cell):
        return "sram"
    if cell == PARTITION_MASTER:
        return "partitions"
    if FLOP.match(cell) or CLOCK_GATE.match(cell):
        return "registers"
    if CLOCK_CELL.match(cell) and any(pattern.match(instance) for pattern in CLOCK_NAMES):
        return "clock"
    return "other"


def read_instances(path):
    sums = {key: [0.0, 0.0, 0] for key, _ in GROUPS}
    partitions = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unreadable("%s starts with %s, not the instance table's header" % (path, "\t".join(header)))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Unreadable("%s line %d has %d fields: %s" % (path, number, len(fields), line.strip()))
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Unreadable("%s line %d has a figure that is no number: %s" % (path, number, line.strip()))
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Unreadable("%s line %d has a figure that is not finite: %s" % (path, number, line.strip()))
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Unreadable("%s line %d: its parts do not add up to its total" % (path, number))
            group = group_of(fields[0], fields[1])
            if group == "partitions":
                partitions += 1
                if total != 0.0:
                    raise Unreadable("%s line %d gives partition %s its own power" % (path, number, fields[0]))
                continue
            sums[group][0] += (internal + switching) * 1e3
            sums[group][1] += leakage * 1e3
            sums[group][2] += 1
        if sum(count for _, _, count in sums.values()) == 0:
            raise Unreadable("%s holds no instances" % path)
    return sums, partitions


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        power = report["checks"]["power"]
        figures = {key: power["figures"][key]["value"]
                   for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                               "macro_power_mw")}
    except (KeyError, TypeError):
        raise Unreadable("%s has no power check with its figures" % path)
    total_text = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total_text is None:
        raise Unreadable("%s gives the power check no total item" % path)
    notes = " ".join(power.get("notes", []))
    return report.get("name", "?"), figures, total_text, notes


def near(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--partition-report", help="report.json of the partitions' own run, for their split")
    args = parser.parse_args()

    name = args.report
    try:
        name, figures, total_text, notes = read_report(args.report)
        sums, partitions = read_instances(args.instances)
        own = {key: sums[key][0] + sums[key][1] for key in sums}
        dynamic = sum(value[0] for value in sums.values())
        leakage = sum(value[1] for value in sums.values())
        checks = [
            ("own dynamic", dynamic, figures["internal_power_mw"] + figures["switching_power_mw"]),
            ("own leakage", leakage, figures["leakage_power_mw"]),
        ]

        # partitions come in from their own runs, beside the SRAMs
        if partitions:
            match = PARTITION_NOTE.search(notes)
            if not match:
                raise Unreadable("%s has %d partitions, and its power check names no partition figure"
                                 % (args.instances, partitions))
            each = float(match.group(1))
            split = (partitions * each, 0.0)
            if args.partition_report:
                partition_name, partition_figures, _, _ = read_report(args.partition_report)
                checks.append(("partition run %s" % partition_name, partition_figures["power_mw"], each))
                split = (partitions * (partition_figures["internal_power_mw"] + partition_figures["switching_power_mw"]),
                         partitions * partition_figures["leakage_power_mw"])
            sums["partitions"] = [split[0], split[1], partitions]
        macros = own["sram"] + sums["partitions"][0] + sums["partitions"][1]
        checks.append(("SRAMs and partitions", macros, figures["macro_power_mw"]))
        total = sum(value[0] + value[1] for value in sums.values())
        checks.insert(0, ("total", total, figures["power_mw"]))
    except (OSError, ValueError, Unreadable) as error:
        print("FAIL  power groups, %s: %s: %s" % (name, type(error).__name__, error))
        return 1

    print("power of %s by group, %s" % (name, total_text))
    print()
    print("%-28s %9s %9s %9s %7s %9s" % ("group", "dynamic", "leakage", "total", "share", "instances"))
    print("%-28s %9s %9s %9s %7s" % ("", "mW", "mW", "mW", "%"))
    for key, title in GROUPS:
        if sums[key][2] == 0:
            continue
        value = sums[key]
        print("%-28s %9.3f %9.4f %9.3f %7.1f %9s" % (title, value[0], value[1], value[0] + value[1],
                                                     100.0 * (value[0] + value[1]) / total, "{:,}".format(value[2])))
    print("%-28s %9.3f %9.4f %9.3f %7.1f" % ("total", sum(value[0] for value in sums.values()),
                                           sum(value[1] for value in sums.values()), total, 100.0))
    print()
    failed = False
    for label, value, reference in checks:
        if near(value, reference):
            print("PASS  power groups, %s: %s %.4f mW against %.4f mW in the report" % (name, label, value, reference))
        else:
            print("FAIL  power groups, %s: %s %.4f mW against %.4f mW in the report, off by more than %.1f%%"
                  % (name, label, value, reference, 100 * TOLERANCE))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
