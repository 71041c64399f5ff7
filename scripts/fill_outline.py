#!/usr/bin/env python3
"""Least distance from the metal fill of a filled stream to the block outline"""

import argparse
import sys

import klayout.db as db

FILLER = 22
# Least spacing of fill to a wire of its layer, in um: SG13G2 Layout Rules, sections Metal(n):filler (MFil.c) and
# TopMetal1:filler (TM1Fil.c)
LAYERS = [("Metal1", 8, "MFil.c", 0.42), ("Metal2", 10, "MFil.c", 0.42), ("Metal3", 30, "MFil.c", 0.42),
          ("Metal4", 50, "MFil.c", 0.42), ("Metal5", 67, "MFil.c", 0.42), ("TopMetal1", 126, "TM1Fil.c", 3.00)]
EDGES = ("west", "south", "east", "north")


def cannot_judge(message):
    print(f"fill outline: FAIL, cannot judge: {message}")
    sys.exit(2)


def read_outline(path):
    """Return the outline in um, from an abstract's SIZE and ORIGIN or from a DEF's DIEAREA."""
    size = origin = die = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["ORIGIN"] and len(words) >= 3:
                origin = (float(words[1]), float(words[2]))
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    cannot_judge(f"{path} has a DIEAREA that is not a rectangle: {line.strip()}")
                die = [number / units for number in numbers]
                break
    if die:
        x0, y0, x1, y1 = min(die[0], die[2]), min(die[1], die[3]), max(die[0], die[2]), max(die[1], die[3])
    elif size:
        x0, y0 = (-origin[0], -origin[1]) if origin else (0.0, 0.0)
        x1, y1 = x0 + size[0], y0 + size[1]
    else:
        cannot_judge(f"{path} gives no outline")
    if x1 <= x0 or y1 <= y0:
        cannot_judge(f"{path} gives an empty outline")
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("outline", help="the routed DEF, whose DIEAREA is the outline, or the abstract")
    parser.add_argument("out", help="table in reStructuredText")
    parser.add_argument("--release", default="the filled stream")
    args = parser.parse_args()

    # Read the outline and the stream
    outline = read_outline(args.outline)
    print(f"fill outline: outline {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um from {args.outline}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        cannot_judge(f"{args.gds} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_judge(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu

    # Measure each layer's fill against the four edges
    rows = []
    failures = []
    for name, number, rule, limit in LAYERS:
        index = layout.find_layer(number, FILLER)
        shapes = 0
        least = None
        for shape in (top.begin_shapes_rec(index) if index is not None else []):
            box = shape.shape().bbox().transformed(shape.trans())
            shapes += 1
            gaps = (box.left * scale - outline[0], box.bottom * scale - outline[1],
                    outline[2] - box.right * scale, outline[3] - box.top * scale)
            gap = min(gaps)
            if least is None or gap < least[0]:
                least = (gap, EDGES[gaps.index(gap)])
        if shapes == 0:
            cannot_judge(f"no fill on {name} ({number}/{FILLER}) in {args.gds}")
        verdict = "pass" if least[0] >= limit - 1e-6 else "FAIL"
        print(f"fill outline: {name}: {shapes} fill shapes, least distance to the outline {least[0]:.3f} um at the "
              f"{least[1]} edge, {rule} {limit:.2f} um: {verdict}")
        if verdict == "FAIL":
            message = f"{name}: fill {least[0]:.3f} um from the outline, under {rule} {limit:.2f} um"
            print(f"fill outline: FAIL, {message}")
            failures.append(message)
        rows.append((name, shapes, least, rule, limit, verdict))

    # Write the table
    lines = [f"Metal fill and the block outline, {args.release}\n", "=" * 60 + "\n", "\n",
             f"Written by scripts/fill_outline.py from {args.gds} and the outline of {args.outline}. A chip wire that keeps "
             "the layer's least spacing to the abstract can lie just outside the outline, so fill must keep the "
             "spacing of fill to a wire of its layer from the outline.\n", "\n",
             ".. list-table::\n", "   :header-rows: 1\n", "\n",
             "   * - Layer\n     - Fill shapes\n     - Least distance to the outline\n     - Edge\n     - Rule\n"
             "     - Result\n"]
    for name, shapes, least, rule, limit, verdict in rows:
        lines.append(f"   * - {name}\n     - {shapes}\n     - {least[0]:.3f} um\n     - {least[1]}\n"
                     f"     - {rule}, {limit:.2f} um\n     - {verdict}\n")
    lines.append("\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    if failures:
        print(f"fill outline: {args.release}: FAIL, {len(failures)} layers")
        return 1
    print(f"fill outline: {args.release}: pass, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
