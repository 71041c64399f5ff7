#!/usr/bin/env python3
# Frozen-layout exceptions of the spare cell ECO

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Frozen-layout exceptions of the spare cell ECO")
    parser.add_argument("plan", help="spare plan that the layout was made from")
    parser.add_argument("fill", help="fill cells that the spare stage removed, with the cell that took each place")
    parser.add_argument("out", help="sign-off configuration part to write")
    parser.add_argument("fill_out", help="list of the removed fill to write")
    args = parser.parse_args()

    # Clusters and cells of the plan
    clusters, cells = [], {}
    with open(args.plan) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cluster":
                clusters.append(words[1:])
            elif words[0] == "cell":
                cells.setdefault(words[1].split("_")[1], []).append((words[1], words[2]))
    if not clusters or sum(len(names) for names in cells.values()) == 0:
        sys.exit("spare frozen: FAIL, the plan holds no cluster")

    # Removed fill, each with the cell that took its place
    removed = []
    placed = {name for group in cells.values() for name, _ in group}
    with open(args.fill) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"spare frozen: FAIL, unparsed line in {args.fill}: {line.strip()}")
            if words[4] not in placed:
                sys.exit(f"spare frozen: FAIL, fill {words[0]} was removed for {words[4]}, which the plan lacks")
            removed.append(words)
    if not removed:
        sys.exit("spare frozen: FAIL, the spare stage removed no fill")

    with open(args.out, "w") as handle:
        handle.write("# Cells that the spare cell ECO adds to release 1.2's routed layout\n")
        handle.write("# Written by scripts/spare_frozen.py from the spare plan; make spare-frozen-check compares it with "
                     "a new one.\n")
        handle.write("# The netlist check names every spare and tie, the logic check the spare flops, and the clock tree\n")
        handle.write("# check the spare flops and clock gates, whose clock pins are tied low.\n")
        handle.write("[frozen]\n")
        handle.write('reason = "spare gates, flops and clock gates for metal-only changes, each input held low by a tie '
                     'cell of its cluster, placed on sites that held fill and wired only to those ties"\n')
        handle.write("except = [\n")
        for cluster in clusters:
            number, band, x, y = cluster
            group = cells.get(number, [])
            handle.write(f"    # cluster {number} in band {band} at ({float(x):.0f}, {float(y):.0f}) um: "
                         f"{sum(1 for _, master in group if master != 'sg13g2_tielo')} spares, "
                         f"{sum(1 for _, master in group if master == 'sg13g2_tielo')} ties\n")
            for name, _ in group:
                handle.write(f'    "{name}",\n')
        handle.write("]\n")

    with open(args.fill_out, "w") as handle:
        handle.write("# Fill cells of release 1.2's routed layout that the spare cell ECO removed\n")
        handle.write("# Written by scripts/spare_frozen.py from the spare stage's list; make spare-frozen-check compares "
                     "it with a new one.\n")
        handle.write("# Each site now holds the spare or tie named last. Sign-off counts no fill among removed cells.\n")
        handle.write("# fill master x_um y_um replaced_by\n")
        for name, master, x, y, cell in sorted(removed, key=lambda words: (words[4], words[0])):
            handle.write(f"{name} {master} {int(x) / 1000:.2f} {int(y) / 1000:.2f} {cell}\n")

    total = sum(len(group) for group in cells.values())
    print(f"spare frozen: {total} cells of {len(clusters)} clusters excepted, {len(removed)} fill cells listed as "
          "removed")


if __name__ == "__main__":
    main()
