#!/usr/bin/env python3
"""Run record excerpts"""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*((?:\d+\s+{NUMBER}\s+)?)({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((.+)\)$")
TIMED_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(.+)$")
SRAM_CELL = "RM_IHPSG13_"


class RecordError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RecordError(f"{path} is missing or empty")
    return path


def read(path):
    with open(need(path)) as handle:
        return handle.read()


def one_folder(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise RecordError(f"expected one folder for {pattern}, found {len(found)}")
    return found[0]


def figure(figures, name):
    if name not in figures or not isinstance(figures[name], (int, float)):
        raise RecordError(f"sign-off figure {name} is missing")
    return float(figures[name])


# Split a path report into paths
def parse_paths(path):
    text = read(path)
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.strip()]
    paths = [parse_path(block, path) for block in blocks]
    if not paths:
        raise RecordError(f"{path} holds no paths")
    return paths


def parse_path(block, source):
    header = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (\S+)", block, re.M)
        if not match:
            raise RecordError(f"{source}: a path without {key}")
        header[key] = match.group(1)
    slack = re.search(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack:
        raise RecordError(f"{source}: no slack for the path to {header['Endpoint']}")
    body = block.split("-" * 20, 1)
    if len(body) != 2 or "data arrival time" not in body[1]:
        raise RecordError(f"{source}: no arrival section for the path to {header['Endpoint']}")
    arrival_lines, required_lines = body[1].split("data arrival time", 1)
    return {
        "start": header["Startpoint"],
        "end": header["Endpoint"],
        "group": header["Path Group"],
        "type": header["Path Type"],
        "slack": float(slack.group(1)),
        "arrival": split_arrival(arrival_lines, header["Startpoint"], source),
        "required": split_required(required_lines, header["Endpoint"]),
    }


# Share the arrival between the launch clock, clock-to-output, logic and wires
def split_arrival(text, start, source):
    parts = {"launch": 0.0, "input": 0.0, "sram_clock_to_output": 0.0, "register_clock_to_output": 0.0,
             "cell": 0.0, "wire": 0.0}
    lines = [line for line in text.splitlines()[1:] if line.strip() and set(line.strip()) != {"-"}]
    last = re.fullmatch(rf"\s*({NUMBER})\s*", lines.pop()) if lines else None
    if not last:
        raise RecordError(f"{source}: no arrival time in the path from {start}")
    arrival = float(last.group(1))
    in_data = False
    previous_time = 0.0
    for line in lines:
        pin = PIN_LINE.match(line)
        if pin:
            output = bool(pin.group(1).strip())
            delay, time, name, cell = float(pin.group(3)), float(pin.group(4)), pin.group(5), pin.group(6)
            instance = name.rsplit("/", 1)[0]
            if not in_data:
                if instance == start and not output:
                    in_data = True
                    parts["launch"] = time
                elif name == start and cell == "in":
                    raise RecordError(f"{source}: port {start} starts without an input external delay")
            elif instance == start and output:
                key = "sram_clock_to_output" if cell.startswith(SRAM_CELL) else "register_clock_to_output"
                parts[key] += delay
            elif cell == "in":
                parts["input"] += delay
            else:
                parts["cell" if output else "wire"] += delay
            previous_time = time
            continue
        timed = TIMED_LINE.match(line)
        if not timed:
            raise RecordError(f"{source}: unparsed line in the path from {start}: {line.strip()}")
        delay, time, label = float(timed.group(1)), float(timed.group(2)), timed.group(3).strip()
        if label == "input external delay":
            in_data = True
            parts["launch"] = previous_time
            parts["input"] += delay
        elif not (label.startswith("clock ") or label == "clock source latency"):
            raise RecordError(f"{source}: unknown step '{label}' in the path from {start}")
        previous_time = time
    if not in_data:
        raise RecordError(f"{source}: the path from {start} has no data part")
    parts["arrival"] = arrival
    total = sum(value for key, value in parts.items() if key != "arrival")
    if abs(total - arrival) > 0.002:
        raise RecordError(f"{source}: the parts of the path from {start} add to {total:.4f}, not {arrival:.4f}")
    return parts


# Take the capture clock and the library check from the required side
def split_required(text, end):
    parts = {"capture": None, "uncertainty": 0.0, "pessimism": 0.0, "library": 0.0}
    for line in text.splitlines():
        pin = PIN_LINE.match(line)
        if pin:
            name = pin.group(5)
            if name.rsplit("/", 1)[0] == end and not pin.group(1).strip():
                parts["capture"] = float(pin.group(4))
            continue
        timed = TIMED_LINE.match(line)
        if not timed:
            continue
        label = timed.group(3).strip()
        if label == "clock uncertainty":
            parts["uncertainty"] = float(timed.group(1))
        elif label == "clock reconvergence pessimism":
            parts["pessimism"] = float(timed.group(1))
        elif label.startswith("library ") or label == "output external delay":
            parts["library"] = float(timed.group(1))
    return parts


def percent(part, whole):
    return 100.0 * part / whole if whole > 0 else 0.0


# Write the setup paths of the slow corner
def setup_section(signoff, figures, out):
    corner = one_folder(os.path.join(signoff, "timing", "func", "slow_*"))
    report = os.path.join(corner, "setup.rpt")
    paths = [path for path in parse_paths(report) if path["type"] == "max"]
    recovery = [path for path in paths if path["group"] == "asynchronous"]
    setup = sorted((path for path in paths if path["group"] != "asynchronous"), key=lambda path: path["slack"])
    if len(setup) < 5:
        raise RecordError(f"{report} holds {len(setup)} setup paths, fewer than five")
    name = os.path.basename(corner)
    out.append(f"Worst setup paths, func mode, {name}")
    out.append("")
    out.append(f"Source: sign-off's path report (timing/func/{name}/setup.rpt), five paths in each group, on its "
               "extracted parasitics with the SDC's derates. Wire delay is the delay at each input pin, cell delay "
               "that at each output pin after the startpoint, so a wire's load on its driver counts as cell delay. "
               "Shares are of the data path, from the launch clock pin to the endpoint.")
    out.append("")
    out.append(f"{'Slack':>7} {'Data':>6} {'SRAM':>12} {'Reg':>6} {'Logic':>12} {'Wire':>12} {'Input':>6}  "
               "Start -> End")
    out.append(f"{'(ns)':>7} {'(ns)':>6} {'clk-to-Q':>12} {'c-to-Q':>6} {'cells':>12} {'':>12} {'delay':>6}")
    for path in setup[:5]:
        parts = path["arrival"]
        data = parts["arrival"] - parts["launch"]
        out.append(f"{path['slack']:7.3f} {data:6.3f} "
                   f"{parts['sram_clock_to_output']:6.3f} {percent(parts['sram_clock_to_output'], data):4.0f}% "
                   f"{parts['register_clock_to_output']:6.3f} "
                   f"{parts['cell']:6.3f} {percent(parts['cell'], data):4.0f}% "
                   f"{parts['wire']:6.3f} {percent(parts['wire'], data):4.0f}% "
                   f"{parts['input']:6.3f}  {path['start']} -> {path['end']}")
    out.append("")
    if recovery:
        out.append(f"Recovery checks (reset release) are left out of the table. Their worst slack is "
                   f"{min(path['slack'] for path in recovery):.3f} ns.")
    out.append("")
    print(f"record: setup, {len(setup)} paths read from {report}")


# Write the worst hold path of each mode at the fast corner
def hold_section(signoff, figures, out):
    out.append("Worst hold path of each mode, fast corner")
    out.append("")
    out.append("Source: sign-off's path reports (timing/MODE/fast_*/hold.rpt). Removal checks are left out. "
               "Launch and capture are the clock arrivals at the two pins, and the library column is the endpoint's hold time.")
    out.append("")
    out.append(f"{'Mode':<6} {'Slack':>7} {'Launch':>7} {'Data':>6} {'Capture':>8} {'Library':>7}  Start -> End")
    out.append(f"{'':<6} {'(ns)':>7} {'(ns)':>7} {'(ns)':>6} {'(ns)':>8} {'(ns)':>7}")
    for mode in ("func", "shift"):
        corner = one_folder(os.path.join(signoff, "timing", mode, "fast_*"))
        report = os.path.join(corner, "hold.rpt")
        paths = [path for path in parse_paths(report) if path["type"] == "min"]
        hold = sorted((path for path in paths if path["group"] != "asynchronous"), key=lambda path: path["slack"])
        if not hold:
            raise RecordError(f"{report} holds no hold paths")
        path = hold[0]
        parts = path["arrival"]
        capture = path["required"]["capture"]
        if capture is None:
            raise RecordError(f"{report}: no capture clock pin in the path to {path['end']}")
        out.append(f"{mode:<6} {path['slack']:7.3f} {parts['launch']:7.3f} {parts['arrival'] - parts['launch']:6.3f} "
                   f"{capture:8.3f} {path['required']['library']:7.3f}  {path['start']} -> {path['end']}")
        print(f"record: hold, {len(hold)} paths read from {report}")
    out.append("")
    out.append("An input port's launch is its reference pin's arrival, and its data includes the input external delay.")
    out.append("")


# Write the clock trees of both corners
def clock_section(tables, figures, plan_lead, out):
    rows = {}
    for table in tables:
        lines = read(table).splitlines()
        header = lines[0].split("\t")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != len(header):
                raise RecordError(f"{table}: unparsed line: {line}")
            row = dict(zip(header, fields))
            rows[(row["corner"], row["clock"], row["sinks"])] = row
    corners = sorted({key[0] for key in rows}, key=lambda corner: ["slow", "fast"].index(corner))
    if corners != ["slow", "fast"]:
        raise RecordError(f"clock tables cover {corners}, not slow and fast")
    out.append("Clock trees")
    out.append("")
    out.append("Source: the layout tool on final.odb, one session per corner, with sign-off's parasitics of that "
               "corner and the func SDC, clocks propagated. Arrivals are late rise arrivals at the sink pins, "
               "without the SDC's 5% derates. Levels count the buffers and clock gates from the port. Skew is the "
               "spread of the register arrivals of one clock.")
    out.append("")
    out.append(f"{'Corner':<7} {'Clock':<5} {'Sinks':<6} {'Count':>5} {'Levels':>6} {'Min (ns)':>9} {'Mean (ns)':>9} "
               f"{'Max (ns)':>9} {'Skew (ns)':>9}")
    for corner in corners:
        for key in sorted(key for key in rows if key[0] == corner and not key[2].startswith("sram:")):
            row = rows[key]
            low, mean, high = (float(row[name]) for name in ("arrival_min", "arrival_mean", "arrival_max"))
            levels = row["levels_min"] if row["levels_min"] == row["levels_max"] else \
                f"{row['levels_min']}-{row['levels_max']}"
            out.append(f"{corner:<7} {key[1]:<5} {key[2]:<6} {int(row['count']):5d} {levels:>6} {low:9.3f} "
                       f"{mean:9.3f} {high:9.3f} {high - low:9.3f}")
    out.append("")

    # Give the SRAM lead
    for corner in corners:
        for clock in ("clk", "pclk"):
            if (corner, clock, "flops") not in rows:
                raise RecordError(f"no registers on {clock} at the {corner} corner")
    out.append(f"Sign-off's clock_skew_ns figure is {figure(figures, 'clock_skew_ns'):.3f} ns and its "
               f"port_skew_ns {figure(figures, 'port_skew_ns'):.3f} ns.")
    out.append("")
    out.append(f"Lead of the SRAM clock pins over the mean clk register arrival (planned {plan_lead:.2f} ns at slow):")
    out.append("")
    srams = sorted({key[2][5:] for key in rows if key[2].startswith("sram:")})
    out.append(f"{'SRAM clock pin':<38}" + "".join(f"{corner + ' (ns)':>12}" for corner in corners))
    for sram in srams:
        leads = []
        for corner in corners:
            mean = float(rows[(corner, "clk", "flops")]["arrival_mean"])
            if (corner, "clk", "sram:" + sram) not in rows:
                raise RecordError(f"{sram} has no arrival at the {corner} corner")
            leads.append(mean - float(rows[(corner, "clk", "sram:" + sram)]["arrival_mean"]))
        out.append(f"{sram:<38}" + "".join(f"{lead:12.3f}" for lead in leads))
    out.append("")
    print(f"record: clock trees, {len(rows)} rows read")


# Write the power split
def power_section(signoff, figures, out):
    script = read(os.path.join(signoff, "power", "power.tcl"))
    corner = re.search(r"sg13g2_stdcell_(\w+)\.lib", script)
    if not corner:
        raise RecordError("sign-off's power script names no cell library")
    total = figure(figures, "power_mw")
    groups = [("Clock tree", "clock_power_mw"), ("SRAMs", "macro_power_mw"),
              ("Logic", "combinational_power_mw"), ("Registers", "sequential_power_mw"), ("Pads", "pad_power_mw")]
    values = [(label, figure(figures, name)) for label, name in groups]
    if abs(sum(value for _, value in values) - total) > 0.01 * total:
        raise RecordError(f"the power groups add to {sum(value for _, value in values):.3f} mW, not {total:.3f} mW")
    out.append("Power at the workload")
    out.append("")
    out.append(f"Source: sign-off's figures (report.json) from its power check, at the {corner.group(1)} corner "
               f"with the activity of the bench's workload ({figure(figures, 'workload_ns') / 1000.0:.1f} us, "
               f"{figure(figures, 'workload_energy_nj') / 1000.0:.1f} uJ).")
    out.append("")
    out.append(f"{'Group':<12} {'Power (mW)':>10} {'Share':>6}")
    for label, value in values:
        if label == "Pads" and value == 0.0:
            continue
        out.append(f"{label:<12} {value:10.2f} {percent(value, total):5.1f}%")
    out.append(f"{'Total':<12} {total:10.2f} {100.0:5.1f}%")
    out.append("")
    out.append(f"Internal {figure(figures, 'internal_power_mw'):.2f} mW, switching "
               f"{figure(figures, 'switching_power_mw'):.2f} mW, leakage "
               f"{figure(figures, 'leakage_power_mw') * 1000.0:.1f} uW.")
    out.append("")
    print("record: power, figures read from report.json")


# Write the global-route congestion
def congestion_section(layout, out):
    log = read(os.path.join(layout, "global_route.log"))
    tables = re.findall(r"GRT-0096\] Final congestion report:\n(.*?)\n\n", log, re.S)
    if not tables:
        raise RecordError("global_route.log holds no final congestion report (GRT-0096)")
    table = [line for line in tables[-1].splitlines() if line.strip()]
    layers = [line for line in table if re.match(r"^(Metal|TopMetal|Total)", line)]
    if not layers:
        raise RecordError("the congestion table in global_route.log has no layer rows")
    edges = re.findall(r"GRT-9010\] (.*)", log)
    tightest = re.findall(r"GRT-9011\] (.*)", log)
    report = read(os.path.join(layout, "global_route.congestion.rpt"))
    entries = re.findall(r"violation type: (\w+) congestion\n.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)",
                         report, re.S)
    if len(entries) != report.count("violation type:"):
        raise RecordError("global_route.congestion.rpt holds entries that could not be read")
    out.append("Global-route congestion")
    out.append("")
    out.append("Source: the router's last per-layer table in the flow's global_route.log, which comes before the "
               "repair that follows global routing, and the flow's global_route.congestion.rpt, written again after "
               "that repair's incremental routing.")
    out.append("")
    out.extend(table)
    out.append("")
    if entries:
        by_direction = {}
        for direction, _, _, over in entries:
            count, total = by_direction.get(direction, (0, 0))
            by_direction[direction] = (count + 1, total + int(over))
        worst = max(entries, key=lambda entry: int(entry[3]))
        summary = ", ".join(f"{direction.lower()} {count} over by {total} tracks"
                            for direction, (count, total) in sorted(by_direction.items()))
        out.append(f"After repair, {len(entries)} gcells are over capacity ({summary}). "
                   f"The worst holds {worst[2]} wires on {worst[1]} tracks.")
    else:
        out.append("After repair no gcell is over capacity.")
    for line in edges[-1:] + tightest[-1:]:
        out.append("Router: " + line)
    out.append("")
    print("record: congestion, read global_route.log and global_route.congestion.rpt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout folder with final.def and the global-route files")
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock tables of the layout tool, one per corner")
    parser.add_argument("--lead", type=float, default=0.30, help="planned SRAM clock lead at slow, ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        summary = json.loads(read(os.path.join(args.signoff, "report.json")))
        figures = summary.get("figures")
        if not isinstance(figures, dict):
            raise RecordError("report.json has no figures")
        def_hash = hashlib.sha256(open(need(os.path.join(args.layout, "final.def")), "rb").read()).hexdigest()
        signed = [value for key, value in summary.get("inputs", {}).items() if key.endswith("final.def")]
        if signed != [def_hash]:
            raise RecordError(f"sign-off run in {args.signoff} read another final.def than {args.layout}")
        out = [f"Run record excerpts of {args.layout} and {args.signoff}", "",
               f"Layout final.def sha256 {def_hash[:16]}, the one that the sign-off run read "
               f"(verdict {summary.get('verdict')}).", ""]
        setup_section(args.signoff, figures, out)
        hold_section(args.signoff, figures, out)
        clock_section(args.clocks, figures, args.lead, out)
        power_section(args.signoff, figures, out)
        congestion_section(args.layout, out)
    except (RecordError, OSError, ValueError, KeyError) as error:
        print(f"record: FAIL, {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    print(f"record: written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
