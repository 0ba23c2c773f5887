#!/usr/bin/env python3
"""Layers and masks that differ between two merged GDS files of a level, compared cell by cell, against the masks that a metal-only change may touch."""
import argparse
import hashlib
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Unreadable(Exception):
    pass


def kit_layers():
    """Layer names of the kit by (layer, datatype), as Mask.purpose."""
    if not os.environ.get("PDK_ROOT"):
        raise Unreadable("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable("%s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name", "")
        source = entry.findtext("source", "").split("@")[0].split("/")
        if "." in name and len(source) == 2 and all(part.strip().isdigit() for part in source):
            names[(int(source[0]), int(source[1]))] = name
    if not names:
        raise Unreadable("no named layers in %s" % path)
    return names


def mask_of(name):
    return name.split(".")[0]


def entry(shape):
    """A shape as text that is the same for the same geometry: rectangles as
    boxes, paths and other polygons as normalized polygons, texts with their
    string and placement. Properties (net names) are left out."""
    if shape.is_box():
        return "B" + str(shape.box)
    if shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        if polygon.is_box():
            return "B" + str(polygon.bbox())
        return "P" + str(polygon)
    if shape.is_text():
        text = shape.text
        return "T%s %s %d" % (text.string, text.trans, text.size)
    if shape.is_edge():
        return "E" + str(shape.edge)
    if shape.is_edge_pair():
        return "D" + str(shape.edge_pair)
    if shape.is_point():
        return "O" + str(shape.point)
    raise Unreadable("a shape of type %d" % shape.type())


def placement(layout, instance):
    text = "%s %s" % (layout.cell(instance.cell_index).name, instance.cplx_trans)
    if instance.is_regular_array():
        text += " a=%s b=%s na=%d nb=%d" % (instance.a, instance.b, instance.na, instance.nb)
    return text


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


class Design:
    """A layout read whole, with per cell and layer a digest of the cell's own
    shapes and one of its placements of cells that hold the layer below."""

    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable("%s: %s" % (path, str(error).splitlines()[0]))
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {}
        for cell in self.layout.each_cell():
            if cell.name in self.cells:
                raise Unreadable("%s: two cells named %s" % (path, cell.name))
            self.cells[cell.name] = cell
        if not self.cells:
            raise Unreadable("%s holds no cell" % path)

        self.shapes = {}
        for name, cell in self.cells.items():
            own = {}
            for key, index in self.layers.items():
                shapes = cell.shapes(index)
                if not shapes.is_empty():
                    own[key] = (digest(entry(shape) for shape in shapes.each()), shapes.size())
            self.shapes[name] = own

        # layers held anywhere below each cell, children first
        below = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            keys = set(self.shapes[cell.name])
            for child in cell.each_child_cell():
                keys |= below[self.layout.cell(child).name]
            below[cell.name] = keys
        self.below = below

        self.groups = {}
        self.children = {}
        for name, cell in self.cells.items():
            groups = defaultdict(list)
            for instance in cell.each_inst():
                groups[self.layout.cell(instance.cell_index).name].append(placement(self.layout, instance))
            self.groups[name] = groups
            self.children[name] = {child: digest(lines) for child, lines in groups.items()}

    def placements(self, cell, key):
        return digest("%s %s" % (child, value) for child, value in self.children[cell].items()
                      if key in self.below[child])

    def entries(self, cell, key):
        if key not in self.layers:
            return Counter()
        return Counter(entry(shape) for shape in self.cells[cell].shapes(self.layers[key]).each())

    def placed(self, cell, key, children):
        lines = Counter()
        for child in children:
            if child in self.groups[cell] and key in self.below[child]:
                lines.update(self.groups[cell][child])
        return lines

    def count(self, key):
        return sum(own[key][1] for own in self.shapes.values() if key in own)


def compare(reference, new, names):
    """Differences by layer: the cells that differ on it and the shapes and
    placements added and removed in them."""
    if reference.layout.dbu != new.layout.dbu:
        raise Unreadable("database units differ (%g and %g um)" % (reference.layout.dbu, new.layout.dbu))
    alone = sorted("%s (reference only)" % name for name in set(reference.cells) - set(new.cells))
    alone += sorted("%s (new only)" % name for name in set(new.cells) - set(reference.cells))

    differing = defaultdict(list)
    for name in sorted(set(reference.cells) & set(new.cells)):
        keys = reference.below[name] | new.below[name]
        for key in keys:
            if reference.shapes[name].get(key) != new.shapes[name].get(key) or \
                    reference.placements(name, key) != new.placements(name, key):
                differing[key].append(name)

    rows = []
    for key in sorted(differing):
        added = removed = placed = unplaced = 0
        for name in differing[key]:
            before, after = reference.entries(name, key), new.entries(name, key)
            added += sum((after - before).values())
            removed += sum((before - after).values())
            children = [child for child in set(reference.children[name]) | set(new.children[name])
                        if reference.children[name].get(child) != new.children[name].get(child)]
            before, after = reference.placed(name, key, children), new.placed(name, key, children)
            placed += sum((after - before).values())
            unplaced += sum((before - after).values())
        name = names.get(key, "unnamed")
        rows.append({
            "key": key, "name": name, "mask": mask_of(name) if key in names else "%d/%d" % key,
            "reference": reference.count(key), "new": new.count(key), "added": added, "removed": removed,
            "placed": placed, "unplaced": unplaced, "cells": differing[key],
        })
    return rows, alone


def report(rows, alone, allowed, reference, new):
    lines = ["reference %s, %d cells" % (reference.path, len(reference.cells)),
             "new       %s, %d cells" % (new.path, len(new.cells)),
             "Shapes are counted as the cells hold them, not flattened. Placements are cell instances of the",
             "differing cells that bring the layer in from below.",
             "",
             "%-20s %-8s %-10s %10s %10s %7s %7s %11s  %s" % ("layer", "gds", "mask", "reference", "new", "added",
                                                             "removed", "placements", "cells that differ")]
    for row in rows:
        cells = ", ".join(row["cells"][:3]) + (", ... %d more" % (len(row["cells"]) - 3) if len(row["cells"]) > 3 else "")
        lines.append("%-20s %-8s %-10s %10d %10d %7d %7d %11s  %s" % (
            row["name"], "%d/%d" % row["key"], row["mask"], row["reference"], row["new"], row["added"], row["removed"],
            "+%d -%d" % (row["placed"], row["unplaced"]), cells))
    if not rows:
        lines.append("(no layer differs)")
    masks = sorted(set(row["mask"] for row in rows))
    lines += ["", "masks changed: %s" % (" ".join("%s%s" % (mask, "" if mask in allowed else " (not allowed)")
                                                  for mask in masks) or "none"),
              "masks allowed: %s" % " ".join(sorted(allowed)),
              "cells in one file only: %s" % (", ".join(alone) or "none")]
    return lines, masks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the merged GDS before the change")
    parser.add_argument("--new", required=True, help="the merged GDS after the change")
    parser.add_argument("--allowed", nargs="+", required=True, help="masks that may change, by the kit's layer name")
    parser.add_argument("--allow-none", action="store_true", help="pass when no layer differs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    name = "changed masks, %s" % os.path.splitext(os.path.basename(args.new))[0]

    try:
        names = kit_layers()
        unknown = sorted(set(args.allowed) - set(mask_of(layer) for layer in names.values()))
        if unknown:
            raise Unreadable("the kit has no layer %s" % ", ".join(unknown))
        reference = Design(args.reference)
        new = Design(args.new)
        rows, alone = compare(reference, new, names)
        lines, masks = report(rows, alone, set(args.allowed), reference, new)
    except (OSError, Unreadable, RuntimeError) as error:
        print("FAIL  %-44s %s: %s" % (name, type(error).__name__, error))
        return 1

    outside = [mask for mask in masks if mask not in args.allowed]
    if alone:
        verdict = (False, "%d cells in one file only: %s" % (len(alone), ", ".join(alone[:3])))
    elif outside:
        verdict = (False, "%s changed, outside the allowed masks" % " ".join(outside))
    elif not rows and not args.allow_none:
        verdict = (False, "no layer differs")
    elif not rows:
        verdict = (True, "no layer differs, as --allow-none permits")
    else:
        verdict = (True, "masks %s changed, on %d layer/datatype pairs, all allowed" % (" ".join(masks), len(rows)))
    lines.append("%s  %-44s %s" % ("PASS" if verdict[0] else "FAIL", name, verdict[1]))
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        lines[-1] = "FAIL  %-44s report not written: %s" % (name, error)
        verdict = (False, "")
    print("\n".join(lines))
    return 0 if verdict[0] else 1


if __name__ == "__main__":
    sys.exit(main())
