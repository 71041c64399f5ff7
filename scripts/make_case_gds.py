#!/usr/bin/env python3
# GDS from a shape list

import json
import sys

import klayout.db as db


def write_lef(case, path):
    # Write an abstract of the case's outline, origin at 0 0
    x0, y0, x1, y1 = case["outline"]
    if x0 != 0 or y0 != 0:
        sys.exit(f"make_case_gds: the outline {case['outline']} must start at 0 0")
    name = case["top"]
    with open(path, "w") as handle:
        handle.write(f"VERSION 5.8 ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\nMACRO {name}\n"
                     f"  CLASS BLOCK ;\n  FOREIGN {name} 0 0 ;\n  ORIGIN 0 0 ;\n  SIZE {x1:g} BY {y1:g} ;\n"
                     f"END {name}\n\nEND LIBRARY\n")
    print(f"make_case_gds: outline {x1:g} x {y1:g} um written to {path}")


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: make_case_gds.py CASE.json OUT.gds [OUT.lef]")
        return 2
    with open(sys.argv[1]) as handle:
        case = json.load(handle)

    # Draw each rectangle on its layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(case["top"])
    layers = {name: layout.layer(number, datatype) for name, (number, datatype) in case["layers"].items()}
    for shape in case["shapes"]:
        top.shapes(layers[shape["layer"]]).insert(db.DBox(*shape["box"]))

    layout.write(sys.argv[2])
    print(f"make_case_gds: {len(case['shapes'])} shapes written to {sys.argv[2]}")
    if len(sys.argv) == 4:
        write_lef(case, sys.argv[3])
    return 0


if __name__ == "__main__":
    sys.exit(main())
