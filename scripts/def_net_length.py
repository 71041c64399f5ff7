#!/usr/bin/env python3
# Routed length of named nets in a DEF

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Sum the routed segments of each listed net of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("net_list", help="file of net names, one a line")
    args = parser.parse_args()

    with open(args.net_list) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    blocks = {block.split()[1]: block for block in re.findall(r"^    - .*?;\n", nets, re.S | re.M)}

    failed = 0
    for name in names:
        escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        block = blocks.get(escaped)
        if block is None or "+ ROUTED" not in block:
            print(f"net length: FAIL, {name} is not a routed net of {args.def_file}")
            failed += 1
            continue

        # Each wiring statement is a layer and a chain of points, where * repeats a coordinate
        length = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block.split("+ ROUTED", 1)[1]):
            x = y = None
            for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                next_x = x if point[0] == "*" else int(point[0])
                next_y = y if point[1] == "*" else int(point[1])
                if x is not None:
                    length += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
        pins = len(re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]))
        print(f"net length: {name}: {length / units:.1f} um, {pins} pins")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
