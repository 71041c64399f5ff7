#!/usr/bin/env python3
# Metal density per layer

import argparse
import math
import os
import sys

import klayout.db as db

# Drawing, filler and slit datatypes of each metal, as the PDK's density deck reads them
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
FILLER = 22
SLIT = 24
BOUNDARY = (189, 0)


def window_origins(low, high, size, step):
    # Step from the low edge and add one window flush with the high edge if the steps fall short of it
    if high - low <= size:
        return [low]
    origins = [low + index * step for index in range(int(math.floor((high - low - size) / step)) + 1)]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--window", type=float, default=800.0, help="window edge in um")
    parser.add_argument("--step", type=float, help="window step in um (default: half the window)")
    parser.add_argument("--csv", help="also write the figures to this file")
    arguments = parser.parse_args()
    step_um = arguments.step or arguments.window / 2

    # Read the layout
    if not os.path.isfile(arguments.gds):
        sys.exit(f"metal density: {arguments.gds} is missing")
    layout = db.Layout()
    layout.read(arguments.gds)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"metal density: {arguments.gds} has {len(top_cells)} top cells")
    top = top_cells[0]
    dbu = layout.dbu
    print(f"metal density: reading {arguments.gds}, top cell {top.name}")

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    # Take the outline from prBoundary, else from the extent of the top cell
    outline = region(*BOUNDARY).merged()
    if outline.is_empty():
        box = top.bbox()
        source = "cell extent"
    else:
        box = outline.bbox()
        source = "prBoundary"
    block_area = box.width() * box.height()
    print(f"metal density: outline from the {source}, {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")

    # Lay the windows over the outline
    size = int(round(arguments.window / dbu))
    step = int(round(step_um / dbu))
    windows = [db.Box(x, y, min(x + size, box.right), min(y + size, box.top))
               for x in window_origins(box.left, box.right, size, step)
               for y in window_origins(box.bottom, box.top, size, step)]
    print(f"metal density: {len(windows)} windows of {arguments.window:g} um at a step of {step_um:g} um")

    # Measure each layer over the block and in every window
    rows = []
    for name, layer in LAYERS.items():
        filler = region(layer, FILLER)
        metal = ((region(layer, DRAWING) + filler) - region(layer, SLIT)).merged()
        whole = 100.0 * metal.area(box) / block_area
        densities = [100.0 * metal.area(window) / window.area() for window in windows]
        rows.append((name, whole, min(densities), max(densities), filler.count()))
        print(f"metal density: {name:<10} {whole:6.2f} % over the block, {min(densities):6.2f} to {max(densities):6.2f} % "
              f"over the windows, {filler.count()} filler shapes")

    # Write the figures
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("layer,block_pct,window_min_pct,window_max_pct,filler_shapes,window_um\n")
            for name, whole, low, high, fillers in rows:
                handle.write(f"{name},{whole:.2f},{low:.2f},{high:.2f},{fillers},{arguments.window:g}\n")
        print(f"metal density: wrote {arguments.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
