#!/usr/bin/env python3
# Distance to the nearest spare cell

import argparse
import re
import statistics
import sys

import numpy

FILL = re.compile(r"sg13g2_fill_\d+$")
SPARE = re.compile(r"spare_\d+_")
GROUPS = {
    "control": re.compile(r"(u_sequencer|u_regs|u_port|u_mask|u_rst_\w+|u_bank_\w+)/"),
    "datapath": re.compile(r"(g_lane\\\[\d\\\]\.u_lane|u_datapath|u_quotient)/"),
}


def read_sizes(path):
    sizes, master = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path, sizes):
    cells, section, units = [], False, 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    sys.exit(f"spare distance: FAIL, unplaced or unparsed component: {line.strip()}")
                master = words[2]
                if master not in sizes or FILL.match(master):
                    continue
                width, height = sizes[master]
                cells.append((words[1], master, int(match.group(2)) / units + width / 2,
                              int(match.group(3)) / units + height / 2))
    if not cells:
        sys.exit(f"spare distance: FAIL, no standard cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Distance from each logic cell to the nearest spare of each kind")
    parser.add_argument("def_file")
    parser.add_argument("lef", help="standard cell LEF")
    parser.add_argument("--plan", help="take the spares from a spare plan in place of the layout")
    parser.add_argument("--limit", nargs=3, action="append", required=True, metavar=("GROUP", "MAX_UM", "MEDIAN_UM"),
                        help="largest distance and median allowed for a group, control or datapath")
    parser.add_argument("--kinds", type=int, required=True, help="number of spare kinds expected")
    parser.add_argument("--csv", help="write the figures")
    parser.add_argument("--used", help="file of the spares that a change has used, one name a line")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_cells(args.def_file, sizes)
    spares = [cell for cell in cells if SPARE.match(cell[0])]
    logic = [cell for cell in cells if not SPARE.match(cell[0])]
    if args.plan:
        spares = []
        with open(args.plan) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["cell"]:
                    width, height = sizes[words[2]]
                    spares.append((words[1], words[2], int(words[3]) / 1000 + width / 2,
                                   int(words[4]) / 1000 + height / 2))
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip()}
        missing = used - {spare[0] for spare in spares}
        if missing:
            print(f"spare distance: FAIL, used spares not in the layout: {', '.join(sorted(missing))}")
            return 1
        spares = [spare for spare in spares if spare[0] not in used]
        print(f"spare distance: {len(used)} used spares left out", flush=True)
    print(f"spare distance: {len(logic)} logic cells and {len(spares)} spare cells in {args.def_file}", flush=True)

    # Spares by kind, ties aside
    kinds = {}
    for name, master, x, y in spares:
        if master != "sg13g2_tielo":
            kinds.setdefault(master, []).append((x, y))
    if len(kinds) != args.kinds:
        print(f"spare distance: FAIL, {len(kinds)} spare kinds found, {args.kinds} expected")
        return 1

    limits = {group: (float(largest), float(median)) for group, largest, median in args.limit}
    if sorted(limits) != sorted(GROUPS):
        print(f"spare distance: FAIL, limits given for {', '.join(sorted(limits))}, needed for "
              f"{', '.join(sorted(GROUPS))}")
        return 1

    # Nearest spare of each kind, in Manhattan distance between cell centres
    failures = 0
    rows = []
    for group, pattern in GROUPS.items():
        members = numpy.array([(x, y) for name, _, x, y in logic if pattern.match(name)])
        if len(members) == 0:
            print(f"spare distance: FAIL, no cells of the {group} logic")
            return 1
        for master in sorted(kinds):
            places = numpy.array(kinds[master])
            nearest = numpy.full(len(members), numpy.inf)
            for x, y in places:
                nearest = numpy.minimum(nearest, numpy.abs(members[:, 0] - x) + numpy.abs(members[:, 1] - y))
            largest, median = float(nearest.max()), float(statistics.median(nearest))
            verdict = "pass" if largest <= limits[group][0] and median <= limits[group][1] else "FAIL"
            failures += verdict == "FAIL"
            rows.append((group, master, len(members), len(places), largest, median))
            print(f"spare distance: {group} ({len(members)} cells) to {master} ({len(places)}): "
                  f"max {largest:.0f} um, median {median:.0f} um, {verdict}")

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("group,kind,cells,spares,max_um,median_um\n")
            for row in rows:
                handle.write("%s,%s,%d,%d,%.1f,%.1f\n" % row)
    if failures:
        print(f"spare distance: FAIL, {failures} of {len(rows)} figures over their limits")
        return 1
    print("spare distance: pass, " + ", ".join(f"{group} within {largest:.0f} um and a median of {median:.0f} um"
                                               for group, (largest, median) in limits.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
