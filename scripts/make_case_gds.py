#!/usr/bin/env python3
# GDS from a shape list

import json
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: make_case_gds.py CASE.json OUT.gds")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
