#!/usr/bin/env python3
"""Draws a GDS with two unprotected gates that the strict antenna check must flag."""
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
        sys.exit("antenna_bad_gds: no layer properties (%s)" % error)
    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name", "")
        if name.endswith(".drawing"):
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            layers[name[:-len(".drawing")]] = (int(layer), int(datatype))
    return layers


def draw_gate(cell, shapes):
    """One 0.13 x 0.8 um gate, its poly head with a contact, and a Metal1 pad with a Via1 on it."""
    shapes("Activ").insert(db.DBox(0.0, 0.0, 0.5, 0.8))
    shapes("GatPoly").insert(db.DBox(0.185, -0.2, 0.315, 1.2))
    shapes("GatPoly").insert(db.DBox(0.0, 1.2, 0.5, 1.7))
    shapes("Cont").insert(db.DBox(0.17, 1.37, 0.33, 1.53))
    shapes("Metal1").insert(db.DBox(0.0, 1.2, 0.5, 1.7))
    shapes("Via1").insert(db.DBox(0.155, 1.355, 0.345, 1.545))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default="antenna_bad")
    arguments = parser.parse_args()

    layers = kit_layers()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.top)

    def shapes_of(cell):
        def shapes(name):
            if name not in layers:
                sys.exit("antenna_bad_gds: the kit has no layer %s" % name)
            return cell.shapes(layout.layer(*layers[name]))
        return shapes

    # gate on 50 um2 of Metal2 with no diode anywhere
    floating = layout.create_cell("floating_gate")
    shapes = shapes_of(floating)
    draw_gate(floating, shapes)
    shapes("Metal2").insert(db.DBox(0.0, 1.2, 100.0, 1.7))
    top.insert(db.DCellInstArray(floating.cell_index(), db.DTrans(0.0, 0.0)))

    # The same wire reaches a 1 um2 driver diffusion only through Metal3, as a
    # top-level wire does at a partition input. The kit's deck counts that
    # diffusion as protection.
    late = layout.create_cell("late_driver")
    shapes = shapes_of(late)
    draw_gate(late, shapes)
    shapes("Metal2").insert(db.DBox(0.0, 1.2, 100.0, 1.7))
    shapes("Via2").insert(db.DBox(99.655, 1.355, 99.845, 1.545))
    shapes("Metal3").insert(db.DBox(99.5, 1.2, 103.0, 1.7))
    shapes("Via2").insert(db.DBox(102.655, 1.355, 102.845, 1.545))
    shapes("Metal2").insert(db.DBox(102.5, 1.2, 103.0, 1.7))
    shapes("Via1").insert(db.DBox(102.655, 1.355, 102.845, 1.545))
    shapes("Metal1").insert(db.DBox(102.5, 1.2, 103.5, 2.2))
    shapes("Cont").insert(db.DBox(102.92, 1.62, 103.08, 1.78))
    shapes("Activ").insert(db.DBox(102.5, 1.2, 103.5, 2.2))
    top.insert(db.DCellInstArray(late.cell_index(), db.DTrans(0.0, 20.0)))

    layout.write(arguments.out)
    print("antenna_bad_gds: wrote %s (top %s, gates of 0.104 um2 on 50 um2 of Metal2)" % (arguments.out, arguments.top))


if __name__ == "__main__":
    main()
