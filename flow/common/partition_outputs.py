#!/usr/bin/env python3
"""Metal area of each output net inside a routed partition, by layer.

The top reads this table to decide which partition outputs need a diode
beside the gates that they drive. Writes one row per output pin:
pin, then the area in um2 on each routing layer.
"""
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"FAIL  partition outputs: {message}")
    sys.exit(1)


def layer_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif words[:1] == ["END"] and layer and len(words) > 1 and words[1] == layer:
            layer = None
    missing = [name for name in LAYERS if name not in widths]
    if missing:
        fail(f"{lef} gives no width for {', '.join(missing)}")
    return widths


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return int(match.group(1)), match.group(2)


def net_area(body, dbu, widths):
    area = dict.fromkeys(LAYERS, 0.0)
    for route in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = route.split()
        if not words or words[0] not in widths:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route)
        previous = None
        for x, y in points:
            if previous:
                px = float(x) if x != "*" else previous[0]
                py = float(y) if y != "*" else previous[1]
                length = abs(px - previous[0]) + abs(py - previous[1])
                area[layer] += length / dbu * widths[layer]
                previous = (px, py)
            else:
                previous = (float(x), float(y))
        for rect in re.findall(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", route):
            x1, y1, x2, y2 = map(float, rect)
            area[layer] += abs(x2 - x1) * abs(y2 - y1) / dbu / dbu
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{args.def_file} has no UNITS line")
    dbu = float(units.group(1))
    widths = layer_widths(args.lef)

    count, pins = section(text, "PINS")
    outputs = re.findall(r"^\s*- (\S+) \+ NET (\S+) \+ DIRECTION OUTPUT \+ USE SIGNAL", pins, re.M)
    if not outputs:
        fail(f"{args.def_file} has no output pins")
    count, nets = section(text, "NETS")
    bodies = {}
    for entry in nets.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            bodies[match.group(1)] = entry

    rows = []
    for pin, net in outputs:
        if net not in bodies:
            fail(f"output {pin} has no net {net}")
        if "+ ROUTED" not in bodies[net]:
            fail(f"net {net} of output {pin} is not routed")
        area = net_area(bodies[net], dbu, widths)
        rows.append((pin, area))

    with open(args.out, "w") as table:
        table.write("# written by flow/common/partition_outputs.py from " + args.def_file + "\n")
        table.write("pin\t" + "\t".join(LAYERS) + "\n")
        for pin, area in rows:
            table.write(pin + "\t" + "\t".join(f"{area[layer]:.2f}" for layer in LAYERS) + "\n")
    largest = max(rows, key=lambda row: max(row[1].values()))
    print(f"PASS  partition outputs: {len(rows)} pins, largest {max(largest[1].values()):.1f} um2 on {largest[0]}")


if __name__ == "__main__":
    main()
