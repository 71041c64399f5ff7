#!/usr/bin/env python3
"""Abstract against stream."""

import os
import re
import sys

import klayout.db as db

TOP = "pka"
DIE_LAYER = (189, 4)


def parse_lef(path):
    """Return the macro's size and each pin's use and rectangles in database units."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", TOP]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            values = [round(float(value) * 1000) for value in words[1:5]]
            pins[pin]["rects"].append((layer, db.Box(*values)))
        elif pin and words == ["END", pin]:
            pin = None
        elif words[:2] == ["END", TOP]:
            break
    if size is None:
        sys.exit(f"abstract: FAIL, {path} has no macro {TOP} with a SIZE")
    return size, pins


def parse_map(path):
    """Return the stream layer of each routing layer's pins and of its pin labels."""
    pin_layers = {}
    label_layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, kind, number, datatype = words
        if name == "NAME" and kind.endswith("/PIN"):
            label_layers[kind[:-4]] = (int(number), int(datatype))
        elif kind == "PIN,LEFPIN":
            pin_layers[name] = (int(number), int(datatype))
    return pin_layers, label_layers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    failures = []

    # Read both views
    size, pins = parse_lef(lef_path)
    pin_layers, label_layers = parse_map(os.path.join(kit, "sg13g2.map"))
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"abstract: FAIL, {gds_path} has no cell {TOP}")
    if layout.dbu != 0.001:
        sys.exit(f"abstract: FAIL, {gds_path} has a database unit of {layout.dbu} um, not 0.001")
    print(f"abstract: read {lef_path}, {len(pins)} pins, and {gds_path}")

    def shapes(number, datatype, texts=False):
        index = layout.find_layer(number, datatype)
        if index is None:
            return []
        return [shape for shape in top.shapes(index).each() if shape.is_text() == texts]

    # Compare the outline with the die box
    outline = db.Box(0, 0, round(size[0] * 1000), round(size[1] * 1000))
    die = [shape.bbox() for shape in shapes(*DIE_LAYER)]
    if die != [outline]:
        failures.append(f"the abstract's outline {outline} is not the stream's one die box {die}")
    if top.bbox() != outline:
        failures.append(f"the stream's cell {TOP} spans {top.bbox()}, not the outline {outline}")
    print(f"abstract: outline {size[0]:.2f} x {size[1]:.2f} um compared with the stream's die box and cell extent")

    # Gather the stream's pin shapes and labels on every layer that the abstract uses
    used = sorted({layer for pin in pins.values() for layer, _ in pin["rects"]})
    stream_boxes = {}
    stream_labels = {}
    for layer in used:
        if layer not in pin_layers or layer not in label_layers:
            failures.append(f"the kit's layer map has no pin or label layer for {layer}")
            continue
        stream_boxes[layer] = {shape.bbox() for shape in shapes(*pin_layers[layer]) if shape.is_box()}
        stream_labels[layer] = [(shape.text_string, shape.text_pos) for shape in shapes(*label_layers[layer], texts=True)]

    # Match every pin rectangle of the abstract with a pin shape and a label of its own name
    matched = {layer: set() for layer in stream_boxes}
    signal_count = 0
    supply_count = 0
    for name, pin in sorted(pins.items()):
        supply = pin["use"] in ("POWER", "GROUND")
        if not pin["rects"]:
            failures.append(f"pin {name} has no rectangle in the abstract")
            continue
        labelled = False
        for layer, box in pin["rects"]:
            if layer not in stream_boxes:
                continue
            if box not in stream_boxes[layer]:
                failures.append(f"pin {name} at {box} on {layer} has no pin shape of that size and place in the stream")
                continue
            matched[layer].add(box)
            for text, position in stream_labels[layer]:
                if box.contains(position):
                    if text != name:
                        failures.append(f"pin {name} at {box} on {layer} carries the stream label {text}")
                    else:
                        labelled = True
        if not labelled:
            failures.append(f"pin {name} has no stream label of its name on any of its shapes")
        if supply:
            supply_count += len(pin["rects"])
        else:
            signal_count += 1

    # Refuse stream pins and labels that the abstract lacks
    for layer, boxes in stream_boxes.items():
        for box in sorted(boxes - matched[layer], key=str):
            failures.append(f"the stream has a pin shape at {box} on {layer} that no pin of the abstract has")
        for text, position in stream_labels[layer]:
            if text not in pins:
                failures.append(f"the stream labels {text} on {layer}, which is no pin of the abstract")
    print(f"abstract: {signal_count} signal pins compared with the stream's pin shapes and labels on {', '.join(used)}")

    # Hold the supply straps to the drawn metal
    # The stream labels one strap of each net, so the net of every other strap comes from the abstract alone.
    drawn = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, box in pin["rects"]:
            if layer not in drawn:
                drawn[layer] = db.Region([shape.polygon for shape in shapes(pin_layers[layer][0], 0) if not shape.is_text()])
            if not (db.Region(box) - drawn[layer]).is_empty():
                failures.append(f"supply strap {name} at {box} on {layer} is not fully drawn in the stream")
    print(f"abstract: {supply_count} supply straps compared with the stream's pin shapes and drawn metal")

    # Report and stop on any failure
    for failure in failures:
        print(f"abstract: FAIL {failure}")
    if failures:
        sys.exit(f"abstract: {len(failures)} checks failed")
    print("abstract: the abstract matches the stream")


if __name__ == "__main__":
    main()
