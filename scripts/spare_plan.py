#!/usr/bin/env python3
# Spare cell plan

import argparse
import math
import re
import sys

# One cluster, largest cells first
CLUSTER = [
    ("flop", "sg13g2_sdfrbpq_1"),
    ("clock_gate", "sg13g2_slgcp_1"),
    ("delay", "sg13g2_dlygate4sd3_1"),
    ("mux", "sg13g2_mux2_1"),
    ("a221oi", "sg13g2_a221oi_1"),
    ("xnor", "sg13g2_xnor2_1"),
    ("a22oi", "sg13g2_a22oi_1"),
    ("o21ai", "sg13g2_o21ai_1"),
    ("o21ai", "sg13g2_o21ai_1"),
    ("a21oi", "sg13g2_a21oi_1"),
    ("and", "sg13g2_and2_1"),
    ("buffer", "sg13g2_buf_2"),
    ("nand", "sg13g2_nand2_1"),
    ("nor", "sg13g2_nor2_1"),
    ("inv", "sg13g2_inv_1"),
]
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
FILL = re.compile(r"sg13g2_fill_\d+$")

# Where clusters go
BAND_ROWS = {"A": 4, "B": 2}
COLUMN_PITCH = 200.0
HALO = 10.0
REACH = 100.0
MIN_LOGIC = 60
WINDOW_X = 100.0
WINDOW_Y = 24.0


def read_lef(path, masters):
    sizes, inputs, master, pin, direction = {}, {}, None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                inputs[master] = []
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin, direction = words[1], None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE" and direction == "INPUT" and words[1] in ("SIGNAL", "CLOCK"):
                inputs[master].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    missing = [name for name in masters if name not in sizes]
    if missing:
        sys.exit(f"spare plan: FAIL, no LEF macro for {', '.join(missing)}")
    return sizes, inputs


def read_def(path):
    units, rows, cells, blockages = 1000, [], [], []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "count": int(words[7]), "step": int(words[11])})
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    cells.append({"name": words[1], "master": words[2], "x": int(match.group(2)),
                                  "y": int(match.group(3))})
            elif section == "BLOCKAGES" and "COMPONENT" in words:
                match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                blockages.append(tuple(int(value) for value in match.groups()))
    if not rows or not cells or not blockages:
        sys.exit(f"spare plan: FAIL, {path} lacks rows, components or macro blockages")
    return units, rows, cells, blockages


def bands(blockages, units):
    # Logic bands lie between the rows of macro keep-outs, which already include the halos
    levels = sorted({(box[1], box[3]) for box in blockages})
    found = {}
    names = ["B", "A"]
    for (_, top), (bottom, _) in zip(levels, levels[1:]):
        found[names.pop(0)] = (top / units + HALO, bottom / units - HALO)
    return found


def main():
    parser = argparse.ArgumentParser(description="Spare cell plan")
    parser.add_argument("def_file", help="routed start layout")
    parser.add_argument("lef", help="standard cell LEF")
    parser.add_argument("plan", help="plan to write")
    parser.add_argument("--avoid", help="sites that the router found shut in, as X1 Y1 X2 Y2 in DEF units")
    parser.add_argument("--max-share", type=float, help="largest share of spares in the placed cells, in percent; "
                        "the clusters with the fewest logic cells near are left out beyond it")
    args = parser.parse_args()

    masters = sorted({master for _, master in CLUSTER} | {TIE_MASTER})
    sizes, inputs = read_lef(args.lef, masters)
    units, rows, cells, blockages = read_def(args.def_file)
    print(f"spare plan: {len(cells)} cells and {len(rows)} rows in {args.def_file}", flush=True)

    # Logic cells and free sites
    site = rows[0]["step"]
    row_height = round(sizes[TIE_MASTER][1] * units)
    standard = [cell for cell in cells if cell["master"] in sizes and not FILL.match(cell["master"])]
    logic = [(cell["x"] / units, cell["y"] / units) for cell in standard]
    occupied = {}
    for cell in standard:
        width = round(sizes[cell["master"]][0] * units)
        occupied.setdefault(cell["y"], []).append((cell["x"], cell["x"] + width))

    # Keep off sites whose pins the held wires shut in
    avoided = 0
    if args.avoid:
        with open(args.avoid) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    left, bottom, right, _ = (int(value) for value in line.split())
                    occupied.setdefault(bottom, []).append((left, right))
                    avoided += 1
        print(f"spare plan: {avoided} sites avoided", flush=True)

    # Cluster centres over both bands and the port channel
    core_left = min(row["x"] for row in rows) / units
    core_right = max(row["x"] + row["count"] * row["step"] for row in rows) / units
    columns = math.ceil((core_right - core_left) / COLUMN_PITCH)
    centres = []
    for band, (bottom, top) in sorted(bands(blockages, units).items(), reverse=True):
        for row in range(BAND_ROWS[band]):
            y = bottom + (row + 0.5) * (top - bottom) / BAND_ROWS[band]
            for column in range(columns):
                x = core_left + (column + 0.5) * (core_right - core_left) / columns
                centres.append((band, x, y))
    low_macros = sorted(box for box in blockages if box[1] == min(b[1] for b in blockages))
    channel_x = (low_macros[0][2] + low_macros[1][0]) / 2 / units
    channel_y = (min(row["y"] for row in rows) + low_macros[0][3]) / 2 / units
    centres.append(("channel", channel_x, channel_y))
    kept = []
    for band, x, y in centres:
        near = sum(1 for cx, cy in logic if abs(cx - x) + abs(cy - y) <= REACH)
        if near >= MIN_LOGIC:
            kept.append((band, x, y, near))
    print(f"spare plan: {len(kept)} of {len(centres)} cluster centres have {MIN_LOGIC} or more logic cells "
          f"within {REACH:.0f} um", flush=True)

    # Leave out the emptiest clusters while the spares exceed their share
    if args.max_share is not None:
        while kept and len(kept) * len(CLUSTER) > args.max_share / 100 * len(logic):
            emptiest = min(kept, key=lambda centre: centre[3])
            kept.remove(emptiest)
            print(f"spare plan: cluster centre at ({emptiest[1]:.0f}, {emptiest[2]:.0f}) um left out, "
                  f"{emptiest[3]} logic cells near, to keep the spares within {args.max_share:.1f} %", flush=True)

    # Place each cluster's cells in the free sites nearest its centre
    lines = [f"# Spare cell plan, written by scripts/spare_plan.py from {args.def_file}",
             "# cluster NUMBER BAND X Y; cell NAME MASTER X Y ORIENT (DEF units); net NAME CELL/PIN ..."]
    total_cells = 0
    for number, (band, x, y, near) in enumerate(kept):
        tag = f"{number:02d}"
        lines.append(f"cluster {tag} {band} {x:.2f} {y:.2f}")
        free = free_spans(rows, occupied, x, y, units, site)
        placed = []
        for index, (kind, master) in enumerate(CLUSTER):
            same = sum(1 for k, _ in CLUSTER[:index] if k == kind)
            placed.append(place(f"spare_{tag}_{kind}_{same}", master, free, x, y, sizes, units, site))
        pins = []
        for name, master, px, py, orient in placed:
            pins += [(px, f"{name}/{pin}") for pin in inputs[master]]
        pins.sort()
        groups = [pins[start:start + TIE_FANOUT] for start in range(0, len(pins), TIE_FANOUT)]
        nets = []
        for index, group in enumerate(groups):
            mean_x = sum(px for px, _ in group) / len(group) / units
            tie = place(f"spare_{tag}_tie_{index}", TIE_MASTER, free, mean_x, y, sizes, units, site)
            placed.append(tie)
            nets.append(f"net spare_{tag}_low_{index} {tie[0]}/{TIE_PIN} " + " ".join(pin for _, pin in group))
        lines += [f"cell {name} {master} {px} {py} {orient}" for name, master, px, py, orient in placed]
        lines += nets
        total_cells += len(placed)
        print(f"spare plan: cluster {tag} in band {band} at ({x:.0f}, {y:.0f}) um, {near} logic cells near, "
              f"{len(CLUSTER)} spares and {len(groups)} ties", flush=True)

    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    spares = len(kept) * len(CLUSTER)
    print(f"spare plan: {len(kept)} clusters, {spares} spares ({100 * spares / len(logic):.2f} % of {len(logic)} "
          f"placed cells), {total_cells - spares} ties, written to {args.plan}")


def free_spans(rows, occupied, x, y, units, site):
    # Sites of rows near the centre that hold only fill
    spans = []
    left, right = round((x - WINDOW_X) * units), round((x + WINDOW_X) * units)
    for row in rows:
        row_y = row["y"] / units
        if abs(row_y - y) > WINDOW_Y:
            continue
        start = max(left, row["x"])
        end = min(right, row["x"] + row["count"] * row["step"])
        start = row["x"] + math.ceil((start - row["x"]) / site) * site
        cursor = start
        for cell_left, cell_right in sorted(occupied.get(row["y"], [])):
            if cell_right <= cursor or cell_left >= end:
                continue
            if cell_left > cursor:
                spans.append([row["y"], cursor, cell_left, row["orient"]])
            cursor = max(cursor, cell_right)
        if cursor < end:
            spans.append([row["y"], cursor, end, row["orient"]])
    return spans


def place(name, master, spans, x, y, sizes, units, site):
    width = round(sizes[master][0] * units)
    target_x, target_y = round(x * units), round(y * units)
    best = None
    for span in spans:
        row_y, start, end, orient = span
        if end - start < width:
            continue
        left = min(max(target_x - width // 2, start), end - width)
        left = start + ((left - start) // site) * site
        cost = abs(left + width // 2 - target_x) + abs(row_y - target_y)
        if best is None or cost < best[0]:
            best = (cost, span, left)
    if best is None:
        sys.exit(f"spare plan: FAIL, no free sites for {name} ({master}) near ({x:.0f}, {y:.0f}) um")
    _, span, left = best
    row_y, start, end, orient = span
    spans.remove(span)
    if left > start:
        spans.append([row_y, start, left, orient])
    if left + width < end:
        spans.append([row_y, left + width, end, orient])
    return (name, master, left, row_y, orient)


if __name__ == "__main__":
    main()
