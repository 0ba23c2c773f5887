#!/usr/bin/env python3
"""Writes layouts, netlists and parasitics that the target checks must refuse, each from a good one."""
import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def replace_once(pattern, replacement, text, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("bad_inputs: %s not found" % what)
    return changed


def move_partition(text, name, dy):
    """Moves one partition by dy database units, opening the channel above it."""
    def shift(match):
        return "%s( %s %d )" % (match.group(1), match.group(2), int(match.group(3)) + dy)
    return replace_once(r"^(\s*- %s smmu_tu \+ \w+ )\( (-?\d+) (-?\d+) \)" % re.escape(name), shift, text, name)


def cut_rows(text, share):
    """Drops the rows above the given share of the core's height."""
    rows = [int(y) for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)]
    if not rows:
        sys.exit("bad_inputs: no rows")
    limit = min(rows) + share * (max(rows) - min(rows))
    return re.sub(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+).*\n",
                  lambda m: "" if int(m.group(1)) > limit else m.group(0), text, flags=re.M)


def add_hold_cells(text, count, master):
    """Adds hold buffers as hold repair names them, placed at the origin of the core."""
    lines = "".join("    - hold_extra_%d %s + PLACED ( 0 0 ) N ;\n" % (index, master) for index in range(count))
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not header:
        sys.exit("bad_inputs: no COMPONENTS section")
    total = int(header.group(1)) + count
    return text[:header.start()] + "COMPONENTS %d ;\n" % total + lines + text[header.end():]


def move_pin(text, pin, x):
    """Puts one pin at another x, on the far edge of the die."""
    block = re.search(r"^\s*- %s \+ NET .*?;" % re.escape(pin), text, re.M | re.S)
    if not block:
        sys.exit("bad_inputs: no pin %s" % pin)
    moved = re.sub(r"(FIXED|PLACED) \( -?\d+ (-?\d+) \)", lambda m: "%s ( %d %s )" % (m.group(1), x, m.group(2)), block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def flip_macro(text, name):
    return replace_once(r"^(\s*- %s RM_\S+ \+ \w+ \( -?\d+ -?\d+ \) )\w+" % re.escape(name), r"\1FN", text, name)


def swap_cell(text, instance, master):
    """Turns a clock buffer into a delay cell of the same pins."""
    return replace_once(r"^(\s*)sg13g2_buf_\d+ %s \(" % re.escape(instance), r"\g<1>%s %s (" % (master, instance), text, instance)


def spare_clusters(text):
    """Spare members by cluster index, with their origins in database units."""
    clusters = {}
    for match in re.finditer(r"^\s*- (spare_c(\d{3})_[a-z0-9]+) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        clusters.setdefault(match.group(2), []).append((match.group(1), int(match.group(3)), int(match.group(4))))
    if not clusters:
        sys.exit("bad_inputs: no spare clusters")
    return clusters


def remove_spare_clusters(text, radius):
    """Removes the first spare cluster and every other one whose members' mean
    origin lies within radius of its own, with their instances and tie nets."""
    clusters = spare_clusters(text)
    centres = {index: (sum(m[1] for m in members) / len(members), sum(m[2] for m in members) / len(members))
               for index, members in clusters.items()}
    first = min(centres)
    gone = {index for index, (x, y) in centres.items()
            if (x - centres[first][0]) ** 2 + (y - centres[first][1]) ** 2 <= radius ** 2}
    prefixes = tuple("spare_c%s_" % index for index in gone)
    for section in ("COMPONENTS", "NETS"):
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (section, section), text, re.M | re.S)
        entries = re.findall(r"\s*- .*?;\n", match.group(2), re.S)
        if "".join(entries) != match.group(2):
            sys.exit("bad_inputs: %s not read entry by entry" % section)
        if section == "COMPONENTS":
            kept = [e for e in entries if not e.split()[1].startswith(prefixes)]
        else:
            kept = [e for e in entries
                    if not all(inst.startswith(prefixes) for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", e.split("+")[0]))]
        text = text[:match.start()] + "%s %d ;\n%s" % (section, len(kept), "".join(kept)) + text[match.end(2):]
    return text


def move_spare(text, name, dx):
    def shift(match):
        return "%s( %d %s )" % (match.group(1), int(match.group(2)) + dx, match.group(3))
    return replace_once(r"^(\s*- %s \S+ \+ \w+ )\( (-?\d+) (-?\d+) \)" % re.escape(name), shift, text, name)


def swap_spare(text, name, master):
    return replace_once(r"^(\s*- %s )\S+" % re.escape(name), r"\g<1>%s" % master, text, name)


def drop_terminal(text, instance, pin):
    return replace_once(r" \( %s %s \)" % (re.escape(instance), re.escape(pin)), "", text, "%s %s" % (instance, pin))


def join_terminal(text, instance, pin):
    """Adds an instance pin to the first net of the design that holds no spare."""
    match = re.search(r"^NETS \d+ ;\n", text, re.M)
    for candidate in re.finditer(r"^\s*- \S+ (.*)$", text[match.end():], re.M):
        if "spare_" not in candidate.group(0):
            end = match.end() + candidate.start(1)
            return text[:end] + "( %s %s ) " % (instance, pin) + text[end:]
    sys.exit("bad_inputs: no net without spares")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--tu-def", required=True, help="the partition's final DEF")
    parser.add_argument("--top-placed", required=True, help="the top's placed DEF")
    parser.add_argument("--tu-placed", required=True, help="the partition's placed DEF")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tu-netlist", required=True)
    parser.add_argument("--tu-spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    top = read(args.top_def)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", top, re.M).group(1))
    # 56.70 um channels, so 13.30 um more opens one of 70 um
    write(args.out, "smmu_channel.def", move_partition(top, "u_tu0", -13300 * dbu // 1000))
    write(args.out, "smmu_rows.def", cut_rows(top, 0.8))

    # about 49,000 um2 of delay cells, well over 8% of the partition's cells
    write(args.out, "smmu_tu_hold.def", add_hold_cells(read(args.tu_def), 3000, "sg13g2_dlygate4sd3_1"))

    placed = read(args.top_placed)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", placed, re.M)
    write(args.out, "smmu_placed_pin.def", move_pin(placed, "s0_axi_araddr[0]", int(die.group(3)) - 500))
    write(args.out, "smmu_placed_flip.def", flip_macro(placed, "u_stlb_tag0.u_macro"))
    placed = read(args.tu_placed)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", placed, re.M)
    write(args.out, "smmu_tu_placed_pin.def", move_pin(placed, "m_axi_awaddr[0]", int(die.group(1)) + 360))

    write(args.out, "smmu_slow_memory_clock.v", swap_cell(read(args.top_netlist), "memory_clock_root", "sg13g2_dlygate4sd3_1"))
    write(args.out, "smmu_tu_slow_clock.v", swap_cell(read(args.tu_netlist), "clkbuf_0_clk", "sg13g2_dlygate4sd3_1"))
    # spare cells cleared for 150 um around one cluster, and one member moved
    # by 48 sites, put on a banned master, left with an open input or joined
    # at its output
    write(args.out, "smmu_spare_hole.def", remove_spare_clusters(top, 150 * dbu))
    tu = read(args.tu_def)
    first = min(spare_clusters(tu))
    write(args.out, "smmu_tu_spare_moved.def", move_spare(tu, "spare_c%s_nand2" % first, 48 * 480 * dbu // 1000))
    write(args.out, "smmu_tu_spare_banned.def", swap_spare(tu, "spare_c%s_inv0" % first, "sg13g2_inv_1"))
    write(args.out, "smmu_tu_spare_open.def", drop_terminal(tu, "spare_c%s_nand2" % first, "A"))
    write(args.out, "smmu_tu_spare_joined.def", join_terminal(tu, "spare_c%s_nand2" % first, "Y"))

    # parasitics cut off in the middle of a net
    spef = read(args.tu_spef)
    write(args.out, "smmu_tu_cut.spef", spef[:spef.index("*D_NET", len(spef) // 2) + 200])
    return 0


if __name__ == "__main__":
    sys.exit(main())
