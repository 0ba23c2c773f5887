#!/usr/bin/env python3
"""Writes DEFs of the top that the base-layer digest check must refuse, each from the good one."""
import argparse
import os
import re
import sys

ENTRY = r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+))"


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def components(text):
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit("base_digest_bad: no COMPONENTS section")
    return match


def recount(text, change):
    match = components(text)
    return text[:match.start()] + "COMPONENTS %d ;\n" % (int(match.group(1)) + change) + text[match.start(2):]


def first_entry(text, wanted):
    section = components(text)
    for match in re.finditer(ENTRY, section.group(2), re.M):
        if wanted(match.group(2), match.group(3)):
            return section.start(2) + match.start(), section.start(2) + match.end(), match
    sys.exit("base_digest_bad: no component fits")


def logic(name, master):
    return not name.startswith("spare_") and re.match(r"sg13g2_(?!fill|decap|antenna|tie)", master)


def move_by_site(text):
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    start, end, match = first_entry(text, logic)
    moved = match.group(1).replace("( %s %s )" % (match.group(4), match.group(5)),
                                   "( %d %s )" % (int(match.group(4)) + int(step.group(1)), match.group(5)))
    return text[:start] + moved + text[end:], "%s by %s" % (match.group(2), step.group(1))


def remove_fill(text):
    start, end, match = first_entry(text, lambda name, master: "fill" in master)
    end = text.index("\n", end) + 1
    return recount(text[:start] + text[end:], -1), match.group(2)


def master_sizes(path):
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (size.group(1), size.group(2))
    if not sizes:
        sys.exit("base_digest_bad: no macros in %s" % path)
    return sizes


def swap_master(text, sizes):
    """Puts the first logic cell that has a twin of the same size on that twin."""
    used = set(re.findall(r"^\s*- \S+ (sg13g2_\S+)", components(text).group(2), re.M))

    def twin(master):
        return sorted(other for other in used if other != master and logic("", other)
                      and sizes.get(other) == sizes.get(master) and master in sizes)

    start, end, match = first_entry(text, lambda name, master: logic(name, master) and twin(master))
    other = twin(match.group(3))[0]
    swapped = match.group(1).replace(" %s " % match.group(3), " %s " % other, 1)
    return text[:start] + swapped + text[end:], "%s %s -> %s" % (match.group(2), match.group(3), other)


def add_cell(text):
    start, end, match = first_entry(text, lambda name, master: "fill" in master)
    line = "    - base_extra_buf sg13g2_buf_2 + PLACED ( %s %s ) %s ;\n" % (match.group(4), match.group(5), match.group(6))
    begin = text.rindex("\n", 0, start) + 1
    return recount(text[:begin] + line + text[begin:], 1), "base_extra_buf"


def garble(text):
    """Drops the orientation of one placement, which the check must not skip."""
    start, end, match = first_entry(text, logic)
    return text[:start] + match.group(1)[:-len(match.group(6))].rstrip() + text[end:], match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF that the digest was written from")
    parser.add_argument("--lef", required=True, help="the standard cells' LEF, for a master of the same size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = read(args.def_file)

    sizes = master_sizes(args.lef)
    cases = [
        ("smmu_base_moved.def", move_by_site),
        ("smmu_base_fill_removed.def", remove_fill),
        ("smmu_base_master.def", lambda good: swap_master(good, sizes)),
        ("smmu_base_added.def", add_cell),
        ("smmu_base_garbled.def", garble),
    ]
    for name, make in cases:
        changed, what = make(text)
        write(args.out, name, changed)
        print("%s: %s" % (name, what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
