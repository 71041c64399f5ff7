#!/usr/bin/env python3
# Placed layout checks

import json
import re
import sys

GRID = 0.005
EPSILON = 0.0015
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
PORT_COUNT = 132
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01

# The tree, hold buffers and timing repair still add 15 to 20% of the cell area after placement,
# which is up to 5 points of this core, so placement may read that far below the target. More
# than 1 point above it leaves the later steps no room.
UTILIZATION_BELOW = 0.05
UTILIZATION_ABOVE = 0.01
SIZING_TOLERANCE = 0.005

results = []


def check(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def near(a, b):
    return abs(a - b) < EPSILON


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


def layer_range(text):
    low, high = text.split("-")
    return SIGNAL_LAYERS.index(low) if low in SIGNAL_LAYERS else -1, \
        SIGNAL_LAYERS.index(high) if high in SIGNAL_LAYERS else -1


def check_outline(report, settings):
    x0, y0, x1, y1 = report["die"]
    aspect = (x1 - x0) / (y1 - y0)
    check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.4f}:1 against {ASPECT}:1")

    target = settings["target_utilization"]
    sized = (settings["expected_cell_area"] + report["macro_area"]) / report["core_area"]
    check("outline_sizing", abs(sized - target) <= SIZING_TOLERANCE,
          f"expected cells and SRAMs fill {sized:.2%} of the core against {target:.0%}")

    placed = (report["cell_area"] + report["macro_area"]) / report["core_area"]
    low = target - UTILIZATION_BELOW
    high = target + UTILIZATION_ABOVE
    check("utilization", low <= placed <= high,
          f"placed cells and SRAMs fill {placed:.2%} of the core, allowed {low:.0%} to {high:.0%}")


def check_macros(report, settings):
    core = report["core"]
    plan = {row["bank"]: row for row in settings["macro_rows"]}
    found = {}
    for macro in report["macros"]:
        match = re.search(r"(?:^|[./])(u_bank_[a-z0-9]+)[./]", macro["name"])
        bank = match.group(1) if match else macro["name"]
        found.setdefault(bank, []).append(macro)
    check("macro_count", sorted(found) == sorted(plan) and all(len(v) == 1 for v in found.values()),
          f"{len(report['macros'])} SRAMs in banks {', '.join(sorted(found))}")

    heights = [m["box"][3] - m["box"][1] for m in report["macros"]]
    middle_y = core[1] + (max(heights) if heights else 0) + settings["band_b_height"]
    for bank, row in plan.items():
        if bank not in found:
            check(f"macro_{bank}", False, "missing")
            continue
        macro = found[bank][0]
        x0, y0, x1, y1 = macro["box"]
        faults = []
        if macro["orient"] != row["orient"]:
            faults.append(f"orientation {macro['orient']}, planned {row['orient']}")
        if row["column"] == "west" and not near(x0, core[0]):
            faults.append(f"west edge at {x0}, core at {core[0]}")
        if row["column"] == "east" and not near(x1, core[2]):
            faults.append(f"east edge at {x1}, core at {core[2]}")
        if row["row"] == "top" and not near(y1, core[3]):
            faults.append(f"top edge at {y1}, core at {core[3]}")
        if row["row"] == "bottom" and not near(y0, core[1]):
            faults.append(f"bottom edge at {y0}, core at {core[1]}")
        if row["row"] == "middle" and not near(y0, middle_y):
            faults.append(f"bottom edge at {y0}, planned {middle_y:.3f}")
        if not (on_grid(x0) and on_grid(y0)):
            faults.append("off the manufacturing grid")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"status {macro['status']}")
        check(f"macro_{bank}", not faults,
              "; ".join(faults) if faults else f"{row['column']} {row['row']} {row['orient']} at ({x0}, {y0})")


def check_keepouts(report, settings):
    core = report["core"]
    halo = settings["macro_halo"]
    hard = [b for b in report["blockages"] if not b["soft"] and b["max_density"] == 0]
    for macro in report["macros"]:
        x0, y0, x1, y1 = macro["box"]
        want = [max(core[0], x0 - halo), max(core[1], y0 - halo),
                min(core[2], x1 + halo), min(core[3], y1 + halo)]
        covered = any(b["box"][0] <= want[0] + EPSILON and b["box"][1] <= want[1] + EPSILON
                      and b["box"][2] >= want[2] - EPSILON and b["box"][3] >= want[3] - EPSILON
                      for b in hard)
        check(f"halo_{macro['name']}", covered, f"{halo} um keep-out {'present' if covered else 'missing'}")

    # The channel between the middle-row SRAMs has a density limit, or no cells at all in a derivative
    partial = [b for b in report["blockages"] if 0 <= b["max_density"] < 100]
    channel = False
    for b in partial:
        beside = [m for m in report["macros"] if m["box"][1] - EPSILON <= b["box"][1] and b["box"][3] <= m["box"][3] + EPSILON]
        if len(beside) == 2:
            west = min(m["box"][2] for m in beside)
            east = max(m["box"][0] for m in beside)
            channel = west - EPSILON <= b["box"][0] and b["box"][2] <= east + EPSILON
    check("channel", channel, "density limit between the middle-row SRAMs" + ("" if channel else " missing"))


def check_pins(report, settings):
    die = report["die"]
    bottom = [m for m in report["macros"] if near(m["box"][1], report["core"][1])]
    west = min((m["box"][2] for m in bottom), default=die[0])
    east = max((m["box"][0] for m in bottom), default=die[2])
    signal = [p for p in report["pins"] if p["signal"] not in ("POWER", "GROUND")]
    names = {p["name"] for p in signal}
    off = [p["name"] for p in signal
           if not near(p["box"][1], die[1]) or p["box"][0] < west - EPSILON or p["box"][2] > east + EPSILON]
    check("pin_count", len(names) == PORT_COUNT, f"{len(names)} signal ports, {PORT_COUNT} expected")
    check("pin_side", not off and signal,
          f"{len(off)} ports off the south edge between {west} and {east} um" + (f", such as {off[0]}" if off else ""))
    wrong = [p["name"] for p in signal if p["layer"] not in settings["pin_layers"]]
    check("pin_layers", not wrong, f"{len(wrong)} signal ports off {', '.join(settings['pin_layers'])}")
    supply = [p for p in report["pins"] if p["signal"] in ("POWER", "GROUND")]
    wrong = [p["name"] for p in supply if p["layer"] != settings["strap_layer"]]
    check("supply_pins", supply and not wrong,
          f"{len(supply)} supply pin shapes, {len(wrong)} off {settings['strap_layer']}")


def check_chains(report, settings):
    chains = report["chains"]
    planned = {"clk": settings["scan_chains_clk"], "pclk": settings["scan_chains_pclk"]}
    counted = {}
    for chain in chains:
        clocks = chain["clocks"]
        key = clocks[0] if len(clocks) == 1 else "+".join(clocks) or "none"
        counted.setdefault(key, []).append(chain)
    check("chain_count", len(chains) == sum(planned.values()),
          f"{len(chains)} chains, {sum(planned.values())} planned")
    for clock, count in planned.items():
        lengths = [c["length"] for c in counted.get(clock, [])]
        balanced = lengths and max(lengths) - min(lengths) <= 1
        check(f"chains_{clock}", len(lengths) == count and balanced,
              f"{len(lengths)} chains of {sorted(lengths)} flops, {count} planned, balanced to one flop")
    mixed = [k for k in counted if k not in planned]
    check("chain_clocks", not mixed, "every chain on one clock" if not mixed else f"chains on {', '.join(mixed)}")
    unended = [str(c["index"]) for c in chains if c["scan_out"] != f"scan_out[{c['index']}]"]
    check("chain_ports", not unended, f"{len(unended)} chains miss their scan_out port")
    first = [c["last"] for c in chains if c["ends_on_first_stage"]]
    check("chain_ends", not first, f"{len(first)} chains end on a synchronizer's first stage")
    check("chain_cover", report["scan_flops_on_chains"] == report["scan_flops"] and report["plain_flops"] == 0,
          f"{report['scan_flops_on_chains']} of {report['scan_flops']} scan flops on chains, "
          f"{report['plain_flops']} flops without scan, {report.get('tied_spare_flops', 0)} tied spare flops apart")


def check_layers(report, settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        if low < 0 or high < 0:
            faults.append(f"{key} {settings[key]} leaves Metal1-Metal5")
    for key in ("min", "max"):
        if report["routing_layers"][key] not in SIGNAL_LAYERS:
            faults.append(f"routing {key} layer {report['routing_layers'][key] or 'unset'}")
    for layer in report["layers"]:
        allowed = SUPPLY_LAYERS if "supply" in layer["uses"] or "pin" in layer["uses"] else SIGNAL_LAYERS
        if layer["name"] not in allowed:
            faults.append(f"{layer['name']} holds {', '.join(layer['uses'])}")
    check("layers", not faults, "; ".join(faults) if faults else
          f"signals on {settings['signal_layers']}, supplies up to TopMetal1, nothing on TopMetal2")


def main():
    if len(sys.argv) != 2:
        print("usage: check_layout.py LAYOUT_REPORT.json", file=sys.stderr)
        return 2
    path = sys.argv[1]
    print(f"check_layout: reading {path}", flush=True)
    try:
        with open(path) as handle:
            report = json.load(handle)
        settings = report["settings"]
        check_outline(report, settings)
        check_macros(report, settings)
        check_keepouts(report, settings)
        check_pins(report, settings)
        check_chains(report, settings)
        check_layers(report, settings)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as fault:
        print(f"FAIL report: {path} cannot be checked ({type(fault).__name__}: {fault})")
        return 2
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
