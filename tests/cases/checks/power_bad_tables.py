#!/usr/bin/env python3
"""Writes instance tables that the power groups must refuse, each from a good one."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.instances) as handle:
        lines = handle.readlines()
    if len(lines) < 3:
        sys.exit("power_bad_tables: %s holds no instances" % args.instances)
    os.makedirs(args.out, exist_ok=True)

    # one SRAM at twice its power, so the groups add up to more than the report
    raised = list(lines)
    for number, line in enumerate(raised[1:], start=1):
        fields = line.rstrip("\n").split("\t")
        if fields[1].startswith("RM_IHPSG13_"):
            fields[2:] = ["%.17g" % (2 * float(value)) for value in fields[2:]]
            raised[number] = "\t".join(fields) + "\n"
            break
    else:
        sys.exit("power_bad_tables: no SRAM in %s" % args.instances)
    with open(os.path.join(args.out, "raised_sram.tsv"), "w") as handle:
        handle.writelines(raised)

    # a row cut short in the middle of the table
    cut = list(lines)
    middle = len(cut) // 2
    cut[middle] = "\t".join(cut[middle].split("\t")[:4]) + "\n"
    with open(os.path.join(args.out, "cut_row.tsv"), "w") as handle:
        handle.writelines(cut)
    return 0


if __name__ == "__main__":
    sys.exit(main())
