#!/usr/bin/env python3
"""Writes copies of a merged GDS with one change each, for the changed-mask check."""
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def kit_layers():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit("mask_diff_bad: no layer properties (%s)" % error)
    layers = {}
    for entry in root.iter("properties"):
        layer, datatype = entry.findtext("source", "").split("@")[0].split("/")
        layers[entry.findtext("name", "")] = (int(layer), int(datatype))
    return layers


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit("mask_diff_bad: %s has %d top cells" % (path, len(layout.top_cells())))
    return layout, layout.top_cell()


def middle(top):
    box = top.dbbox()
    return box.center().x, box.center().y


def add_rectangle(layout, top, layer):
    x, y = middle(top)
    top.shapes(layout.layer(*layer)).insert(db.DBox(x, y, x + 1.0, y + 1.0))
    return "a 1 x 1 um rectangle on %d/%d at (%.1f, %.1f) in %s" % (layer + (x, y, top.name))


def add_cell(layout, top, layer):
    x, y = middle(top)
    cell = layout.create_cell("mask_diff_extra")
    cell.shapes(layout.layer(*layer)).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
    return "cell mask_diff_extra with a rectangle on %d/%d, placed in %s" % (layer + (top.name,))


def move_instance(layout, top, master, step):
    """Moves the first instance of a standard cell by one site."""
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == master:
            instance.transform(db.DTrans(step, 0.0))
            return "one %s moved by %.2f um in %s" % (master, step, top.name)
    sys.exit("mask_diff_bad: no instance of %s in %s" % (master, top.name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the merged GDS of the top before the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    layers = kit_layers()

    cases = [
        ("smmu_activ.gds", lambda layout, top: add_rectangle(layout, top, layers["Activ.drawing"])),
        ("smmu_metal2.gds", lambda layout, top: add_rectangle(layout, top, layers["Metal2.drawing"])),
        ("smmu_cell_added.gds", lambda layout, top: add_cell(layout, top, layers["Metal2.drawing"])),
        ("smmu_moved.gds", lambda layout, top: move_instance(layout, top, "sg13g2_inv_2", 0.48)),
    ]
    for name, change in cases:
        layout, top = read(args.reference)
        what = change(layout, top)
        layout.write(os.path.join(args.out, name))
        print("%s: %s" % (name, what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
