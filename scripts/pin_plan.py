#!/usr/bin/env python3
# Pin plan check
"""Hold the signal ports of a placed or routed DEF to the floorplan's pin plan."""

import argparse
import functools
import json
import math
import os
import re
import subprocess
import sys

SETTINGS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pin_plan_settings.tcl")
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 4

results = []


class InputFault(Exception):
    pass


def say(text):
    print(f"pin plan: {text}", flush=True)


def check(name, passed, detail):
    results.append((name, passed))
    say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_settings(def_path, grade, derivative):
    environment = dict(os.environ)
    environment.pop("LAYOUT_GRADE", None)
    environment.pop("LAYOUT_DERIVATIVE", None)
    if grade:
        environment["LAYOUT_GRADE"] = grade
    if derivative:
        environment["LAYOUT_DERIVATIVE"] = derivative
    for path in filter(None, (grade, derivative)):
        if not os.path.isfile(path):
            raise InputFault(f"settings file {path} is missing")

    # The settings create LAYOUT_DIR, so point it at the DEF's own folder
    environment["LAYOUT_DIR"] = os.path.dirname(os.path.abspath(def_path))
    try:
        run = subprocess.run(["tclsh", SETTINGS_SCRIPT], env=environment, capture_output=True, text=True)
    except OSError as fault:
        raise InputFault(f"tclsh cannot run ({fault})")
    if run.returncode != 0:
        lines = run.stderr.strip().splitlines() or ["no message"]
        raise InputFault(f"the settings cannot be read: {lines[0].removeprefix('pin plan: ')}")
    try:
        plan = json.loads(run.stdout)
        plan["pin_pitch"] = float(plan["pin_pitch"])
        plan["track_pitch_x"] = float(plan["track_pitch_x"])
        plan["pin_size"] = [float(size) for size in plan["pin_size"]]
        missing = [key for key in ("pin_groups", "pin_layers", "sram_master", "sram_lef", "sources") if key not in plan]
        if missing:
            raise KeyError(", ".join(missing))
    except (ValueError, KeyError, TypeError) as fault:
        raise InputFault(f"the settings script printed no plan ({type(fault).__name__}: {fault})")
    return plan


def tcl_round(value):
    fraction, whole = math.modf(value)
    if fraction >= 0.5:
        return whole + 1
    if fraction <= -0.5:
        return whole - 1
    return whole


def dictionary_compare(left, right):
    # Tcl's lsort -dictionary: digit runs compare as numbers, letters without case, and leading zeros
    # or case only break ties
    i = j = 0
    secondary = 0
    while True:
        if i < len(left) and j < len(right) and left[i].isdigit() and right[j].isdigit():
            zeros = 0
            while right[j] == "0" and j + 1 < len(right) and right[j + 1].isdigit():
                j += 1
                zeros -= 1
            while left[i] == "0" and i + 1 < len(left) and left[i + 1].isdigit():
                i += 1
                zeros += 1
            if secondary == 0:
                secondary = zeros
            start_left, start_right = i, j
            while i < len(left) and left[i].isdigit():
                i += 1
            while j < len(right) and right[j].isdigit():
                j += 1
            if i - start_left != j - start_right:
                return (i - start_left) - (j - start_right)
            if left[start_left:i] != right[start_right:j]:
                return -1 if left[start_left:i] < right[start_right:j] else 1
            continue
        if i >= len(left) or j >= len(right):
            difference = (i < len(left)) - (j < len(right))
            return difference or secondary
        lower_left, lower_right = left[i].lower(), right[j].lower()
        if lower_left != lower_right:
            return ord(lower_left) - ord(lower_right)
        if secondary == 0:
            if left[i].isupper() and right[j].islower():
                secondary = -1
            elif right[j].isupper() and left[i].islower():
                secondary = 1
        i += 1
        j += 1


def tcl_pattern(pattern):
    # Tcl's string match: *, ?, [chars] with ranges and no negation, and \ to quote
    parts = []
    i = 0
    while i < len(pattern):
        character = pattern[i]
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        elif character == "\\" and i + 1 < len(pattern):
            i += 1
            parts.append(re.escape(pattern[i]))
        elif character == "[":
            end = pattern.find("]", i + 1)
            if end < 0:
                raise InputFault(f"pin group pattern {pattern} has an open [")
            members = pattern[i + 1:end]
            ranges = []
            k = 0
            while k < len(members):
                if k + 2 < len(members) and members[k + 1] == "-":
                    low, high = sorted((members[k], members[k + 2]))
                    ranges.append(f"{re.escape(low)}-{re.escape(high)}")
                    k += 3
                else:
                    ranges.append(re.escape(members[k]))
                    k += 1
            parts.append(f"[{''.join(ranges)}]")
            i = end
        else:
            parts.append(re.escape(character))
        i += 1
    return re.compile("".join(parts), re.DOTALL)


def plan_slots(names, groups):
    # Fill the slots as the floorplan does, one empty slot between two groups
    ordered = sorted(names, key=functools.cmp_to_key(dictionary_compare))
    slots = []
    taken = set()
    for group in groups:
        for pattern in group:
            matcher = tcl_pattern(pattern)
            for name in ordered:
                if name not in taken and matcher.fullmatch(name):
                    taken.add(name)
                    slots.append(name)
        slots.append(None)
    return slots[:-1], [name for name in ordered if name not in taken]


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def parse_point(tokens, i, statement):
    try:
        if tokens[i] != "(" or tokens[i + 3] != ")":
            raise ValueError
        return int(tokens[i + 1]), int(tokens[i + 2]), i + 4
    except (IndexError, ValueError):
        raise InputFault(f"cannot parse a point in: {statement[:160]}")


def parse_pin(statement):
    tokens = statement.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputFault(f"cannot parse pin: {statement[:160]}")
    pin = {"name": tokens[1], "use": "SIGNAL", "special": False, "ports": []}
    port = None
    i = 2
    while i < len(tokens) and tokens[i] != ";":
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise InputFault(f"cannot parse pin {pin['name']} at '{tokens[i]}'")
        key = tokens[i + 1]
        if key in ("NET", "DIRECTION", "USE"):
            if key == "USE":
                pin["use"] = tokens[i + 2]
            i += 3
        elif key == "SPECIAL":
            pin["special"] = True
            i += 2
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            i += 2
        elif key in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[i + 2]
            i += 3
            while i < len(tokens) and tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            points = []
            while i < len(tokens) and tokens[i] == "(":
                x, y, i = parse_point(tokens, i, statement)
                points.append((x, y))
            if len(points) < 2 or (key == "LAYER" and len(points) != 2):
                raise InputFault(f"cannot parse a shape of pin {pin['name']}")
            port["shapes"].append((layer, points))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y, i = parse_point(tokens, i + 2, statement)
            if i >= len(tokens) or tokens[i] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise InputFault(f"cannot parse the orientation of pin {pin['name']}")
            port["place"] = (x, y, tokens[i])
            i += 1
        else:
            raise InputFault(f"cannot parse pin {pin['name']}: keyword {key} is not read")
    if i >= len(tokens):
        raise InputFault(f"pin {pin['name']} has no closing ';'")

    # Place each shape by its port's location and orientation
    pin["boxes"] = []
    for port in pin["ports"]:
        for layer, points in port["shapes"]:
            if port["place"] is None:
                pin["boxes"].append((layer, None))
                continue
            px, py, orient = port["place"]
            moved = [transform(orient, x, y) for x, y in points]
            xs = [px + x for x, _ in moved]
            ys = [py + y for _, y in moved]
            pin["boxes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def read_def(path, master):
    # Read the header, the rows, the SRAMs of one master and the pins, and stop once both sections are read
    design = {"units": None, "die": None, "rows": [], "srams": [], "pins": [], "declared": None}
    section = None
    statement = []
    done = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    tokens = text.replace("(", " ").replace(")", " ").replace(";", " ").split()[1:]
                    xs = [int(value) for value in tokens[0::2]]
                    ys = [int(value) for value in tokens[1::2]]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("ROW "):
                    tokens = text.split()
                    design["rows"].append((int(tokens[3]), int(tokens[4])))
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("PINS "):
                    section = "PINS"
                    design["declared"] = int(text.split()[1])
                continue
            if text == f"END {section}":
                done.add(section)
                section = None
                if done == {"COMPONENTS", "PINS"}:
                    break
                continue
            if text.startswith("- "):
                statement = []
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "PINS":
                design["pins"].append(parse_pin(joined))
            elif master in joined:
                tokens = joined.replace("(", " ( ").replace(")", " ) ").split()
                if len(tokens) > 2 and tokens[2] == master:
                    for k, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            x, y, _ = parse_point(tokens, k + 1, joined)
                            design["srams"].append((tokens[1], x, y, tokens[k + 5]))
                            break
    if design["units"] is None or design["die"] is None:
        raise InputFault(f"{path} has no UNITS or DIEAREA line")
    if "PINS" not in done:
        raise InputFault(f"{path} has no complete PINS section")
    if design["declared"] != len(design["pins"]):
        raise InputFault(f"{path} declares {design['declared']} pins and {len(design['pins'])} were read")
    return design


def read_macro_size(path, master):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as fault:
        raise InputFault(f"the SRAM view {path} cannot be read ({fault.strerror})")
    match = re.search(r"^\s*MACRO\s+" + re.escape(master) + r"\s*$(.*?)^\s*END\s+" + re.escape(master), text,
                      re.MULTILINE | re.DOTALL)
    size = match and re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", match.group(1), re.MULTILINE)
    if not size:
        raise InputFault(f"{path} gives no SIZE for {master}")
    return float(size.group(1)), float(size.group(2))


def find_foot(design, plan):
    # Take the edges of the bottom-row SRAMs as the floorplan does, the west one on the core's west edge
    units = design["units"]
    rows = design["rows"]
    if not rows:
        raise InputFault("the DEF has no rows to give the core")
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    width, height = read_macro_size(plan["sram_lef"], plan["sram_master"])
    west, east = design["die"][0], design["die"][2]
    beside = []
    for name, x, y, orient in design["srams"]:
        across = width if orient in ("N", "S", "FN", "FS") else height
        if y > core_y0:
            continue
        beside.append(name)
        if x == core_x0:
            west = x + round(across * units)
        else:
            east = x
    return west / units, east / units, beside, width


def um(value, units):
    digits = max(2, len(str(units)) - 1)
    text = f"{value / units:.{digits}f}"
    while text.endswith("0") and len(text.split(".")[1]) > 2:
        text = text[:-1]
    return text


def check_plan(design, plan):
    foot_x0, foot_x1, beside, width = find_foot(design, plan)
    say(f"foot from {foot_x0:.2f} to {foot_x1:.2f} um between {' and '.join(beside) or 'the die corners'}, "
        f"SRAM width {width:.2f} um from {os.path.basename(plan['sram_lef'])}")
    units = design["units"]
    die = design["die"]
    pitch = round(plan["pin_pitch"] * units)
    layers = plan["pin_layers"]
    signal = [pin for pin in design["pins"] if pin["use"] not in SUPPLY_USES and not pin["special"]]
    if not signal:
        raise InputFault("the DEF has no signal ports")
    say(f"{len(design['pins'])} pins, {len(signal)} signal ports, {len(design['pins']) - len(signal)} supply pins "
        "left out")

    # Order along x
    slots, stray = plan_slots([pin["name"] for pin in signal], plan["pin_groups"])
    slot_of = {name: index for index, name in enumerate(slots) if name is not None}
    pins = {pin["name"]: pin for pin in signal}
    shapes = {name: pin["boxes"] for name, pin in pins.items()}
    placed = {name: boxes[0][1] for name, boxes in shapes.items() if boxes and boxes[0][1] is not None}
    centre = {name: (box[0] + box[2]) / 2 for name, box in placed.items()}
    along = sorted((name for name in centre if name in slot_of), key=lambda name: (centre[name], slot_of[name]))
    planned = [name for name in slots if name is not None and name in centre]
    wrong = [(name, want) for name, want in zip(along, planned) if name != want]
    detail = f"{len(slot_of)} ports in {len(plan['pin_groups'])} groups over {len(slots)} slots"
    if stray:
        detail += f", {len(stray)} in no group: {', '.join(stray[:SHOWN])}"
    if wrong:
        name, want = wrong[0]
        detail += f", {len(wrong)} out of place, the first {name} at {um(centre[name], units)} um, planned {want}"
    check("order", not stray and not wrong, detail)

    # One shape each, on the south edge
    faults = []
    for name, boxes in shapes.items():
        if len(boxes) != 1:
            faults.append(f"{name} has {len(boxes)} shapes")
        elif boxes[0][1] is None:
            faults.append(f"{name} is not placed")
        elif boxes[0][1][1] != die[1]:
            faults.append(f"{name} has its bottom at {um(boxes[0][1][1], units)} um")
    edge = f"one shape each with its bottom on the south edge at {um(die[1], units)} um"
    check("shapes", not faults, f"{len(shapes) - len(faults)} of {len(shapes)} ports have {edge}"
          + (": " + "; ".join(faults[:SHOWN]) if faults else ""))

    # Layers by slot
    faults = []
    counts = {}
    for name in planned:
        layer = shapes[name][0][0]
        counts[layer] = counts.get(layer, 0) + 1
        want = layers[slot_of[name] % len(layers)]
        if layer != want:
            faults.append(f"{name} in slot {slot_of[name]} on {layer}, planned {want}")
    tally = ", ".join(f"{counts[layer]} on {layer}" for layer in sorted(counts))
    check("layers", not faults, f"{tally}, planned to alternate {' '.join(layers)} by slot"
          + (f", {len(faults)} off: " + "; ".join(faults[:SHOWN]) if faults else ""))

    # Steps between planned neighbours
    faults = []
    inside = across = 0
    for before, after in zip(planned, planned[1:]):
        gap = slot_of[after] - slot_of[before]
        step = centre[after] - centre[before]
        if gap == 1:
            inside += 1
        else:
            across += 1
        if step != gap * pitch:
            faults.append(f"{after} {um(step, units)} um after {before}, planned {um(gap * pitch, units)} um")
    check("steps", not faults,
          f"{inside} steps of {um(pitch, units)} um inside groups, {across} of {um(2 * pitch, units)} um across gaps"
          + (f", {len(faults)} off: " + "; ".join(faults[:SHOWN]) if faults else ""))

    # First slot on the foot between the bottom-row SRAMs
    track = plan["track_pitch_x"]
    span = len(slots) * plan["pin_pitch"]
    first_x = tcl_round((foot_x0 + foot_x1 - span) / 2 / track) * track
    first = slots[0]
    if first in centre:
        want = round(first_x * units)
        check("first slot", centre[first] == want,
              f"{first} at {um(centre[first], units)} um, planned {um(want, units)} um for {len(slots)} slots "
              f"centred on the foot and rounded to the {track:.2f} um track")
    else:
        check("first slot", False, f"the first planned port {first} has no placed shape")

    # Pin size
    want = (round(plan["pin_size"][0] * units), round(plan["pin_size"][1] * units))
    faults = [f"{name} {um(box[2] - box[0], units)} x {um(box[3] - box[1], units)} um"
              for name, box in placed.items() if (box[2] - box[0], box[3] - box[1]) != want]
    check("size", not faults,
          f"{len(placed) - len(faults)} of {len(placed)} pins {um(want[0], units)} x {um(want[1], units)} um"
          + (": " + "; ".join(faults[:SHOWN]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--grade", help="speed grade settings sourced after flow/settings.tcl")
    parser.add_argument("--derivative", help="derivative settings sourced after flow/settings.tcl")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.def_file):
            raise InputFault(f"{arguments.def_file} is missing")
        plan = read_settings(arguments.def_file, arguments.grade, arguments.derivative)
        say("settings " + " ".join(os.path.relpath(path) for path in plan["sources"]))
        say(f"{len(plan['pin_groups'])} groups, pitch {plan['pin_pitch']:.2f} um, "
            f"layers {' '.join(plan['pin_layers'])}, size {plan['pin_size'][0]:.2f} x {plan['pin_size'][1]:.2f} um, "
            f"track {plan['track_pitch_x']:.2f} um")
        say(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file, plan["sram_master"])
        say(f"die {um(design['die'][2] - design['die'][0], design['units'])} x "
            f"{um(design['die'][3] - design['die'][1], design['units'])} um, {design['units']} units per um")
        check_plan(design, plan)
    except InputFault as fault:
        say(f"FAIL input: {fault}")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as fault:
        say(f"FAIL input: {arguments.def_file} cannot be checked ({type(fault).__name__}: {fault})")
        return 2
    failed = sum(1 for _, passed in results if not passed)
    say(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
