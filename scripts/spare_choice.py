#!/usr/bin/env python3
# Free spares with an open output pin

import argparse
import re
import sys

ORIENTS = {"N", "S", "FN", "FS"}
# Shapes of other nets on these layers above an output pin leave the router no access to it
BLOCKING = {"Metal1", "Metal2"}
VIA_HALF = 0.25


def read_lef(path, masters):
    cells, master, pin, layer = {}, None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and words[1] in masters:
                master = words[1]
                cells[master] = {"size": None, "pins": {}}
            elif master and words[0] == "SIZE":
                cells[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
                cells[master]["pins"][pin] = []
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT" and layer == "Metal1":
                cells[master]["pins"][pin].append(tuple(float(value) for value in words[1:5]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    missing = [name for name in masters if name not in cells or cells[name]["size"] is None]
    if missing:
        sys.exit(f"spare choice: FAIL, no size for {', '.join(missing)} in {path}")
    return cells


def place_rect(rect, location, orient, size):
    x, y = location
    width, height = size
    left, bottom, right, top = rect
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    return (x + left, y + bottom, x + right, y + top)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Pick the free spare nearest to a cell whose output pin has access")
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("--pick", nargs=3, action="append", required=True, metavar=("ROLE", "MASTER", "NEAR"),
                        help="a role, the spare's master and the cell it should be near")
    parser.add_argument("--output", default="X")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = sorted({master for _, master, _ in args.pick})
    cells = read_lef(args.lef_file, masters)
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Read the placed cells
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if orient not in ORIENTS:
            sys.exit(f"spare choice: FAIL, {name} has orientation {orient}")
        placed[name] = (master, (int(x) / units, int(y) / units), orient)
    print(f"spare choice: {len(placed)} placed cells in {args.def_file}")

    # Read the wiring and the connected pins of every net
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    connected = set()
    shapes = []
    for block in re.findall(r"^    - .*?;\n", nets, re.S | re.M):
        head = block.split("+", 1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            connected.add((instance, pin))
        if "+ ROUTED" not in block:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block.split("+ ROUTED", 1)[1]):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)( \w+)?", statement)
            x = y = None
            for point_x, point_y, via in points:
                next_x = x if point_x == "*" else int(point_x) / units
                next_y = y if point_y == "*" else int(point_y) / units
                if layer in BLOCKING and x is not None:
                    shapes.append((min(x, next_x) - 0.15, min(y, next_y) - 0.15, max(x, next_x) + 0.15,
                                   max(y, next_y) + 0.15))
                if via and via.strip().startswith("Via1"):
                    shapes.append((next_x - VIA_HALF, next_y - VIA_HALF, next_x + VIA_HALF, next_y + VIA_HALF))
                x, y = next_x, next_y
    print(f"spare choice: {len(shapes)} wire and via shapes on Metal1 and Metal2")

    # Take each role's nearest free spare whose output pin no shape covers
    taken = set()
    lines = []
    for role, master, near in args.pick:
        if near not in placed:
            sys.exit(f"spare choice: FAIL, no placed cell {near}")
        origin = placed[near][1]
        candidates = []
        for name, (cell_master, location, orient) in placed.items():
            if cell_master != master or not name.startswith("spare_") or name in taken:
                continue
            if (name, args.output) in connected:
                continue
            distance = abs(location[0] - origin[0]) + abs(location[1] - origin[1])
            candidates.append((distance, name, location, orient))
        chosen = None
        for distance, name, location, orient in sorted(candidates):
            rects = [place_rect(rect, location, orient, cells[master]["size"])
                     for rect in cells[master]["pins"].get(args.output, [])]
            if not rects:
                sys.exit(f"spare choice: FAIL, {master} has no Metal1 shape on pin {args.output}")
            blocked = sum(1 for shape in shapes if any(overlaps(shape, rect) for rect in rects))
            if blocked:
                print(f"spare choice: {role}: {name} at {distance:.1f} um, output pin under {blocked} shapes")
                continue
            chosen = name
            print(f"spare choice: {role}: {name} at {distance:.1f} um from {near}, output pin open")
            break
        if chosen is None:
            sys.exit(f"spare choice: FAIL, no free {master} with an open output pin for {role}")
        taken.add(chosen)
        lines.append(f"{role} {chosen}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
