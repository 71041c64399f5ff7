#!/usr/bin/env python3
# Frozen-layout exceptions of the ECO

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Frozen-layout exceptions of the ECO")
    parser.add_argument("removed", help="cells that the ECO removed, one name a line")
    parser.add_argument("out", help="sign-off configuration part to write")
    args = parser.parse_args()
    with open(args.removed) as handle:
        names = sorted(line.strip() for line in handle if line.strip())
    if not names:
        sys.exit("eco frozen: FAIL, the ECO removed no cell")
    for name in names:
        if '"' in name or "\\" in name:
            sys.exit(f"eco frozen: FAIL, cell name {name} cannot be written as a TOML string")
    groups = {}
    for name in names:
        if "/" in name:
            unit = name.split("/")[0]
        elif re.fullmatch(r"_\d+_", name):
            unit = "top-level gates"
        else:
            unit = re.sub(r"\d+$", "", name) + " buffers"
        groups.setdefault(unit, []).append(name)
    with open(args.out, "w") as handle:
        handle.write("# Cells of release 1.1's routed layout that the ECO removed\n")
        handle.write("# Written by scripts/eco_frozen.py from the ECO's list of removed cells; make eco-frozen-check\n")
        handle.write("# compares it with a new list.\n")
        handle.write("[frozen]\n")
        handle.write('reason = "the ECO rewires the changed registers to the scrub\'s new cones, and the gates, buffers, '
                     'delay cells and antenna diodes of the old cones then drive nothing and are removed"\n')
        handle.write("except = [\n")
        for unit in sorted(groups):
            handle.write(f"    # {unit}: {len(groups[unit])} cells\n")
            for name in groups[unit]:
                handle.write(f'    "{name}",\n')
        handle.write("]\n")
    print(f"eco frozen: {len(names)} removed cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
