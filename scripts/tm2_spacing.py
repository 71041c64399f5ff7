#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# The PDK's TM2.bR keeps 5 um between TopMetal2 lines where one is wider than 5 um and they run side by
# side for more than 50 um. Lines under the inductor mark do not count as wide in that rule.
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.isfile(arguments.gds):
        print(f"tm2 spacing: FAIL, {arguments.gds} is missing")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        print(f"tm2 spacing: FAIL, {arguments.gds} has {len(top_cells)} top cells")
        return 1
    top = top_cells[0]
    dbu = layout.dbu
    print(f"tm2 spacing: reading {arguments.gds}, top cell {top.name}")

    # Collect TopMetal2 and its wide parts
    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2).merged()
    half_width = int(round(WIDTH_UM / 2 / dbu))
    wide = (metal - region(INDUCTOR)).sized(-half_width).sized(half_width)
    print(f"tm2 spacing: {metal.count()} TopMetal2 shapes, {wide.count()} with parts wider than {WIDTH_UM} um")

    # Measure the space beside the wide parts over runs of more than 50 um
    # Shielding is off, because each wide part lies on its own line's edges and would hide them.
    pairs = metal.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Region.Projection, None,
                                   int(round(RUN_UM / dbu)) + 1, None, False)
    markers = pairs.polygons().merged()
    for index, marker in enumerate(markers.each()):
        if index < 20:
            box = marker.bbox()
            print(f"tm2 spacing: violation at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                  f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    count = markers.count()
    print(f"tm2 spacing: {count} violations of TM2.bR ({pairs.count()} edge pairs)")

    if count:
        print("tm2 spacing: FAIL")
        return 1
    print("tm2 spacing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
