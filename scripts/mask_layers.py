#!/usr/bin/env python3
# Mask layers changed between two layouts

import argparse
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers a metal-only change may alter, in every datatype
ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
LAYER_MAP = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
BASE_PLANT = "GatPoly.drawing"
METAL_PLANT = "Metal3.drawing"
MAX_THREADS = 4

started = time.time()


class Failure(Exception):
    pass


def say(text):
    print(f"mask layers: [{time.time() - started:6.1f} s] {text}", flush=True)


def read_layer_map(path):
    # Take every named layer/datatype pair of the layer properties, groups included
    if not path or not os.path.isfile(path):
        raise Failure(f"no layer map found (looked for {path or 'nothing, PDK_ROOT is not set'})")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"cannot parse the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Failure(f"the layer map {path} names no stream layer")
    say(f"layer map {path}, {len(names)} named stream layers")
    return names


def base_name(name):
    return name.split(".")[0]


def layer_name(names, layer, datatype):
    # Name unmapped datatypes after their layer number so that they keep its allowance
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    for (number, _), name in names.items():
        if number == layer:
            return f"{base_name(name)}.{datatype}"
    return f"unnamed.{layer}.{datatype}"


def allowed_pairs(names, entries):
    # Turn each entry (Metal3, Metal3.pin, 30 or 30/2) into a test on layer/datatype
    tests = []
    for entry in entries:
        match = re.fullmatch(r"(\d+)(?:/(\d+))?", entry)
        if match:
            layer = int(match.group(1))
            datatype = None if match.group(2) is None else int(match.group(2))
        else:
            found = [pair for pair, name in names.items() if entry in (name, base_name(name))]
            if not found:
                raise Failure(f"allowed layer {entry} is not in the layer map")
            if "." in entry:
                layer, datatype = found[0]
            else:
                layers = {pair[0] for pair in found}
                if len(layers) != 1:
                    raise Failure(f"allowed layer {entry} maps to stream layers {sorted(layers)}")
                layer, datatype = layers.pop(), None
        tests.append((layer, datatype))
    return lambda pair: any(pair[0] == layer and datatype in (None, pair[1]) for layer, datatype in tests)


def read_layout(path, top_name):
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}, the file is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), give --top")
        top = tops[0]
    box = top.dbbox()
    say(f"{path}: top cell {top.name}, {layout.cells()} cells, {box.width():.2f} x {box.height():.2f} um, "
        f"{len(layout.layer_infos())} stream layers")
    return layout, top


def stream_layers(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def xor_layer(first, first_top, second, second_top, pair, unit, tile, threads):
    # Flatten both tops tile by tile, then join the pieces cut at tile edges
    processor = db.TilingProcessor()
    processor.dbu = unit
    processor.tile_size(tile, tile)
    processor.threads = threads
    for label, layout, top in (("first", first, first_top), ("second", second, second_top)):
        index = layout.find_layer(*pair)
        if index is None:
            index = layout.layer(*pair)
        processor.input(label, layout, top.cell_index(), index)
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, first ^ second)")
    processor.execute(f"XOR of {pair[0]}/{pair[1]}")
    return difference.merged()


def text_keys(layout, top, pair, unit):
    index = layout.find_layer(*pair)
    if index is None or not any(True for cell in layout.each_cell() for _ in cell.shapes(index).each(db.Shapes.STexts)):
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    if layout.dbu != unit:
        texts = texts.transformed(db.ICplxTrans(layout.dbu / unit))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def compare(arguments, names, allowed):
    first, first_top = read_layout(arguments.first, arguments.top)
    second, second_top = read_layout(arguments.second, arguments.top)
    if first_top.name != second_top.name:
        raise Failure(f"the top cells differ ({first_top.name} against {second_top.name})")
    unit = min(first.dbu, second.dbu)
    if first.dbu != second.dbu:
        say(f"note: database units differ ({first.dbu:g} against {second.dbu:g} um), both are compared on a {unit:g} um grid")

    pairs = sorted(stream_layers(first) | stream_layers(second))
    box = first_top.dbbox() + second_top.dbbox()
    tiles = max(1, math.ceil(box.width() / arguments.tile)) * max(1, math.ceil(box.height() / arguments.tile))
    say(f"comparing {len(pairs)} stream layers, XOR over {tiles} tiles of {arguments.tile:g} um with {arguments.threads} threads")

    rows = []
    for number, pair in enumerate(pairs, 1):
        name = layer_name(names, *pair)
        stream = f"{pair[0]}/{pair[1]}"

        # Compare the polygons
        difference = xor_layer(first, first_top, second, second_top, pair, unit, arguments.tile, arguments.threads)

        # Compare the texts by string and place
        first_texts = text_keys(first, first_top, pair, unit)
        second_texts = text_keys(second, second_top, pair, unit)
        texts = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())

        progress = f"{number}/{len(pairs)} {name} ({stream})"
        if difference.is_empty() and texts == 0:
            say(f"{progress} same")
            continue
        row = {
            "name": name,
            "layer": pair[0],
            "datatype": pair[1],
            "polygons": difference.count(),
            "area": difference.area() * unit ** 2,
            "texts": texts,
            "allowed": allowed(pair),
        }
        rows.append(row)
        say(f"{progress} differs: {row['polygons']} XOR polygons, {row['area']:.3f} um2, {texts} texts, "
            f"{'allowed' if row['allowed'] else 'FORBIDDEN'}")
    return rows


def print_table(rows):
    print(f"{'layer':<20} {'stream':>7} {'polygons':>8} {'area um2':>14} {'texts':>7}  allowed")
    for row in rows:
        stream = f"{row['layer']}/{row['datatype']}"
        print(f"{row['name']:<20} {stream:>7} {row['polygons']:>8} {row['area']:>14.3f} {row['texts']:>7}  "
              f"{'yes' if row['allowed'] else 'no'}")


def write_csv(path, rows, arguments):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/mask_layers.py from {arguments.first} and {arguments.second}; do not edit\n")
        handle.write("layer_name,layer,datatype,xor_polygons,xor_area_um2,texts,allowed\n")
        for row in rows:
            handle.write(f"{row['name']},{row['layer']},{row['datatype']},{row['polygons']},{row['area']:.4f},"
                         f"{row['texts']},{'yes' if row['allowed'] else 'no'}\n")
    say(f"wrote {path}")


def plant(names, source, target, name):
    # Add one rectangle in the top cell where the layer is empty, so that it shows in the XOR
    pair = next((pair for pair, known in names.items() if known == name), None)
    if pair is None:
        raise Failure(f"{name} is not in the layer map")
    layout, top = read_layout(source, None)
    index = layout.layer(*pair)
    size = int(round(1.0 / layout.dbu))
    margin = int(round(2.0 / layout.dbu))
    step = int(round(5.0 / layout.dbu))
    outline = top.bbox()
    center = outline.center()
    corners = sorted(((x, y) for x in range(outline.left, outline.right - size, step)
                      for y in range(outline.bottom, outline.top - size, step)),
                     key=lambda corner: abs(corner[0] - center.x) + abs(corner[1] - center.y))
    for x, y in corners:
        box = db.Box(x, y, x + size, y + size)
        if not db.Region(top.begin_shapes_rec_touching(index, box.enlarged(margin, margin))).is_empty():
            continue
        top.shapes(index).insert(box)
        folder = os.path.dirname(target)
        if folder:
            os.makedirs(folder, exist_ok=True)
        layout.write(target)
        say(f"planted a 1 x 1 um {name} ({pair[0]}/{pair[1]}) rectangle at "
            f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um in {top.name}, wrote {target}")
        return 0
    raise Failure(f"found no free place for a {name} rectangle in {source}")


def main():
    parser = argparse.ArgumentParser(description="List the stream layers whose flattened geometry differs between two GDS files.")
    parser.add_argument("first", nargs="?", help="GDS of the released layout")
    parser.add_argument("second", nargs="?", help="GDS of the changed layout")
    parser.add_argument("--csv", help="write the table of differing layers to this file")
    parser.add_argument("--allow", help=f"comma-separated layers that may differ (default: {','.join(ALLOWED)}); "
                        "a name covers all its datatypes, NAME.PURPOSE, L or L/D narrow it")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"XOR threads, 1 to {MAX_THREADS}")
    parser.add_argument("--tile", type=float, default=100.0, help="XOR tile edge in um")
    parser.add_argument("--top", help="top cell name, when a file has more than one top cell")
    parser.add_argument("--layer-map", help="KLayout layer properties of the kit (default: from PDK_ROOT)")
    parser.add_argument("--expect", metavar="pass:LAYERS|fail:LAYER",
                        help="exit 0 only if the verdict matches: pass with exactly these differing layers "
                        "(comma-separated, empty for none), or fail naming this layer first")
    parser.add_argument("--plant-base-change", nargs=2, metavar=("IN", "OUT"),
                        help=f"copy IN to OUT with one {BASE_PLANT} rectangle added, then stop")
    parser.add_argument("--plant-metal-change", nargs=2, metavar=("IN", "OUT"),
                        help=f"copy IN to OUT with one {METAL_PLANT} rectangle added, then stop")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= MAX_THREADS:
        parser.error(f"--threads must be between 1 and {MAX_THREADS}")
    planting = arguments.plant_base_change or arguments.plant_metal_change
    if planting and (arguments.first or arguments.plant_base_change and arguments.plant_metal_change):
        parser.error("plant one change at a time, without layouts to compare")
    if not planting and not arguments.second:
        parser.error("give two GDS files to compare")
    if arguments.expect and not re.fullmatch(r"pass:.*|fail:.+", arguments.expect):
        parser.error("--expect takes pass:LAYERS or fail:LAYER")

    try:
        # Read the kit's layer names
        pdk_root = os.environ.get("PDK_ROOT")
        map_path = arguments.layer_map or (os.path.join(pdk_root, LAYER_MAP) if pdk_root else None)
        names = read_layer_map(map_path)

        # Plant a change for the self-test
        if arguments.plant_base_change:
            return plant(names, *arguments.plant_base_change, BASE_PLANT)
        if arguments.plant_metal_change:
            return plant(names, *arguments.plant_metal_change, METAL_PLANT)

        entries = [entry.strip() for entry in (arguments.allow.split(",") if arguments.allow else ALLOWED)]
        allowed = allowed_pairs(names, [entry for entry in entries if entry])
        rows = compare(arguments, names, allowed)
    except (Failure, RuntimeError, OSError) as error:
        print(f"mask layers: ERROR, {error}", flush=True)
        return 2

    # Report the differing layers
    print_table(rows)
    if arguments.csv:
        write_csv(arguments.csv, rows, arguments)
    forbidden = [row for row in rows if not row["allowed"]]
    listed = ", ".join(row["name"] for row in rows) or "none"
    if forbidden:
        first = forbidden[0]
        more = f", {len(forbidden) - 1} more forbidden" if len(forbidden) > 1 else ""
        print(f"mask layers: FAIL, {first['name']} ({first['layer']}/{first['datatype']}) differs and is not allowed"
              f"{more}; differing layers: {listed}")
        verdict = "fail"
    else:
        count = f"{len(rows)} stream layer differs" if len(rows) == 1 else f"{len(rows)} stream layers differ"
        print(f"mask layers: PASS, {count}, all allowed; differing layers: {listed}")
        verdict = "pass"
    say(f"compared {arguments.first} with {arguments.second}")

    # Hold the verdict to the expected one
    if arguments.expect:
        kind, _, layers = arguments.expect.partition(":")
        if kind == "pass":
            wanted = sorted(filter(None, layers.split(",")))
            met = verdict == "pass" and sorted(row["name"] for row in rows) == wanted
        else:
            met = verdict == "fail" and forbidden[0]["name"] == layers
        print(f"mask layers: expected {arguments.expect}, {'met' if met else 'NOT MET'}")
        return 0 if met else 1
    return 1 if forbidden else 0


if __name__ == "__main__":
    sys.exit(main())
