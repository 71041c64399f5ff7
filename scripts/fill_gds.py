#!/usr/bin/env python3
"""Add a layout's metal fill to a copy of its stream, in the top cell, on the filler datatypes."""

import argparse
import os
import sys

import klayout.db as db

TOP = "pka"


def read_fill(path):
    """Read the fill list that flow/fill.tcl writes: the database units and the shapes by stream layer."""
    units = None
    shapes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                if "database units (" in line:
                    units = int(line.split("database units (")[1].split()[0])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"fill gds: FAIL, {path} line {number} has {len(fields)} fields, not 7")
            _, layer, datatype, *box = fields
            shapes.setdefault((int(layer), int(datatype)), []).append(tuple(int(value) for value in box))
    if units is None:
        sys.exit(f"fill gds: FAIL, {path} does not give its database units")
    if not shapes:
        sys.exit(f"fill gds: FAIL, {path} holds no fill")
    return units, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the released stream, which is read and not changed")
    parser.add_argument("fill", help="fill.tsv of flow/fill.tcl")
    parser.add_argument("output", help="the filled stream")
    arguments = parser.parse_args()
    if os.path.abspath(arguments.gds) == os.path.abspath(arguments.output):
        sys.exit("fill gds: FAIL, the filled stream would overwrite the released one")

    units, shapes = read_fill(arguments.fill)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        sys.exit(f"fill gds: FAIL, top cells {tops}, expected only {TOP}")
    top = layout.cell(TOP)
    scale = 1.0 / units / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"fill gds: FAIL, {units} database units per um do not map onto the stream's grid of {layout.dbu} um")
    scale = int(round(scale))
    outline = top.bbox()

    # Add each shape in the top cell, and refuse one outside the block
    for (layer, datatype), boxes in sorted(shapes.items()):
        index = layout.layer(layer, datatype)
        if not top.shapes(index).is_empty():
            sys.exit(f"fill gds: FAIL, the released stream already has shapes on {layer}/{datatype}")
        for x0, y0, x1, y1 in boxes:
            box = db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale)
            if not outline.contains(box.p1) or not outline.contains(box.p2):
                sys.exit(f"fill gds: FAIL, fill {box} on {layer}/{datatype} lies outside the block {outline}")
            top.shapes(index).insert(box)
        print(f"fill gds: {len(boxes)} shapes on {layer}/{datatype}")
    layout.write(arguments.output)
    print(f"fill gds: wrote {arguments.output}, {sum(len(boxes) for boxes in shapes.values())} fill shapes added to "
          f"{arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
