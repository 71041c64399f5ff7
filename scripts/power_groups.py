#!/usr/bin/env python3
# Register and clock power by group

import argparse
import json
import os
import re
import subprocess
import sys

# Register groups, matched on the RTL register name without its bit index
# Every flop must match exactly one pattern. A name may use the pattern's captures.
GROUPS = [
    ("g_lane[{0}].u_lane", r"g_lane\[(\d+)\]\.u_lane/.+"),
    ("u_quotient", r"u_quotient/.+"),
    ("u_datapath", r"u_datapath/.+"),
    ("u_bank_{0} pins", r"u_bank_(\w+)/(?:sram_enable|sram_write|sram_read|sram_address|reencode_pin|read_pending"
     r"|reencode_pending)"),
    ("u_bank_{0} write data", r"u_bank_(\w+)/sram_write_data"),
    ("u_bank_{0} read data", r"u_bank_(\w+)/read_data"),
    ("u_bank_{0} masks", r"u_bank_(\w+)/(?:current_mask|next_mask|next_mask_low|next_mask_high)"),
    ("u_mask", r"u_mask/.+"),
    ("u_sequencer", r"u_sequencer/.+"),
    ("u_regs", r"u_regs/.+"),
    ("u_port", r"u_port/.+"),
    ("u_rst_{0}", r"u_rst_(\w+)/.+"),
]

# Clock pins of the SRAMs, matched on the macro instance
MACRO_GROUPS = [
    ("u_bank_{0} SRAM", r"u_bank_(\w+)/u_sram/u_macro"),
]

# Cells of the clock trees: pattern, kind, clock input, output
CLOCK_CELLS = [
    (r"sg13g2_(?:buf|dlygate)\w*", "buffer", "A", "X"),
    (r"sg13g2_inv_\d+", "buffer", "A", "Y"),
    (r"sg13g2_s?lgcp_\d+", "gate", "CLK", "GCLK"),
    (r"sg13g2_s?df\w+", "flop", "CLK", None),
    (r"RM_IHPSG13_\w+", "macro", "A_CLK", None),
]

CLOCK_PORTS = ["clk", "pclk"]
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload")
BUSY_SIGNAL = "eng_busy"
SIMULATED = ["rtl", "tb", "tests/cases/modexp.hex", "design.json"]
BENCH = "pka_tb"
BENCH_INSTANCE = "bench"
MONITOR = "power_groups_monitor"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class GroupError(Exception):
    pass


def say(text):
    print(f"power groups: {text}", flush=True)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise GroupError(f"{path} is missing or empty")
    return path


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    body = text.split(");", 1)[1]
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise GroupError(f"no cells read from {path}")
    return cells, loads


def clock_kind(master):
    for pattern, kind, clock_pin, output_pin in CLOCK_CELLS:
        if re.fullmatch(pattern, master):
            return kind, clock_pin, output_pin
    return None, None, None


# Walk each clock port down to the flop and SRAM clock pins, each below its parent cell and nearest gate
def trace_clocks(cells, loads):
    tree = {}
    sinks = {}
    for port in CLOCK_PORTS:
        if port not in loads:
            raise GroupError(f"clock port {port} drives nothing in the netlist")
        pending = [(port, None, None)]
        while pending:
            net, parent, gate = pending.pop()
            for name, pin in loads.get(net, []):
                if name == parent:
                    continue
                master, connections = cells[name]
                kind, clock_pin, output_pin = clock_kind(master)
                if kind is None or pin != clock_pin:
                    raise GroupError(f"clock net {net} of {port} reaches pin {pin} of {name} ({master})")
                if name in tree or name in sinks:
                    raise GroupError(f"{name} is reached twice from the clock ports")
                if kind in ("flop", "macro"):
                    sinks[name] = {"kind": kind, "port": port, "parent": parent, "gate": gate}
                    continue
                if output_pin not in connections:
                    raise GroupError(f"clock cell {name} ({master}) has no {output_pin} pin")
                tree[name] = {"master": master, "kind": kind, "parent": parent, "port": port,
                              "output": output_pin}
                below_gate = name if kind == "gate" else gate
                pending.append((connections[output_pin], name, below_gate))
    return tree, sinks


def read_registers(path):
    registers = []
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "source":
                continue
            if len(fields) < 3:
                raise GroupError(f"unparsed line in {path}: {line.strip()}")
            source, fate, instance = fields[0], fields[1], fields[2]
            match = BIT.match(source)
            base = match.group(1) if match else source
            registers.append({"source": source, "base": base, "fate": fate, "instance": instance})
    if not registers:
        raise GroupError(f"no registers in {path}")
    return registers


def read_power(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise GroupError(f"{path} has no instance, cell and total_w columns")
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[total]))
            except (IndexError, ValueError):
                raise GroupError(f"unparsed line in {path}: {line.strip()}")
    return power


def match_group(name, table):
    found = []
    for label, pattern in table:
        match = re.fullmatch(pattern, name)
        if match:
            found.append((label.format(*match.groups()), table.index((label, pattern))))
    if len(found) != 1:
        raise GroupError(f"{name} matches {len(found)} group patterns, expected exactly one"
                         + (f": {', '.join(label for label, _ in found)}" if found else ""))
    return found[0]


def prepare(args):
    registers_path = args.registers or os.path.join(args.build, "synth", "registers.tsv")
    netlist_path = args.netlist or os.path.join(args.build, "layout", "final.v")
    power_path = args.instances or os.path.join(args.build, "signoff", "full", "power", "instances.tsv")

    say(f"reading {netlist_path}")
    cells, loads = read_netlist(netlist_path)
    tree, sinks = trace_clocks(cells, loads)
    flops = {name for name, sink in sinks.items() if sink["kind"] == "flop"}
    macros = {name for name, sink in sinks.items() if sink["kind"] == "macro"}
    gates = sorted(name for name, cell in tree.items() if cell["kind"] == "gate")
    say(f"{len(tree)} clock tree cells, {len(gates)} clock gates, {len(flops)} flops and {len(macros)} SRAM clock pins "
        f"below {' and '.join(CLOCK_PORTS)}")
    stray = sorted(name for name, (master, _) in cells.items()
                   if clock_kind(master)[0] in ("flop", "macro") and name not in sinks)
    if stray:
        raise GroupError(f"{len(stray)} flops or macros get no clock from the ports, first {stray[0]}")

    # Match the flops to their RTL registers
    say(f"reading {registers_path}")
    registers = read_registers(registers_path)
    widths = {}
    for register in registers:
        widths[register["base"]] = widths.get(register["base"], 0) + 1
    kept = [register for register in registers if register["fate"] == "kept"]
    by_instance = {register["instance"]: register for register in kept}
    missing = sorted(set(by_instance) - flops)
    if missing:
        raise GroupError(f"{len(missing)} kept registers have no clocked flop in the netlist, first {missing[0]}")
    unknown = sorted(flops - set(by_instance))
    if unknown:
        raise GroupError(f"{len(unknown)} flops of the netlist are not kept registers, first {unknown[0]}")

    # Group the flops
    bases = {}
    for register in kept:
        sink = sinks[register["instance"]]
        base = bases.get(register["base"])
        if base is None:
            group, order = match_group(register["base"], GROUPS)
            base = bases[register["base"]] = {"group": group, "order": order, "port": sink["port"], "width":
                                              widths[register["base"]], "flops": [], "gates": {}}
        if sink["port"] != base["port"]:
            raise GroupError(f"{register['base']} has flops below both {base['port']} and {sink['port']}")
        base["flops"].append(register["instance"])
        base["gates"][sink["gate"] or ""] = base["gates"].get(sink["gate"] or "", 0) + 1
    mixed = sorted(name for name, base in bases.items() if len(base["flops"]) != base["width"])
    for name in mixed:
        say(f"note: {name} keeps {len(bases[name]['flops'])} of {bases[name]['width']} bits, "
            "its loads are counted on every bit")

    # Spread each clock tree cell over the sinks below it
    say(f"reading {power_path}")
    power = read_power(power_path)
    below = {name: 0 for name in tree}
    for name, sink in sinks.items():
        parent = sink["parent"]
        while parent is not None:
            below[parent] += 1
            parent = tree[parent]["parent"]
    empty = sorted(name for name, count in below.items() if count == 0)
    if empty:
        raise GroupError(f"{len(empty)} clock tree cells have no sink below them, first {empty[0]}")
    for name in list(tree) + list(sinks):
        if name not in power:
            raise GroupError(f"{name} has no row in {power_path}")
    clock_share = {}
    for name, sink in sinks.items():
        share = 0.0
        parent = sink["parent"]
        while parent is not None:
            share += power[parent][1] / below[parent]
            parent = tree[parent]["parent"]
        clock_share[name] = share

    # Sum each base and each group
    groups = {}
    for name, base in bases.items():
        base["register_w"] = sum(power[flop][1] for flop in base["flops"])
        base["clock_w"] = sum(clock_share[flop] for flop in base["flops"])
        group = groups.setdefault(base["group"], {"order": base["order"], "kind": "registers", "port": base["port"],
                                                  "bases": [], "flops": 0, "register_w": 0.0, "clock_w": 0.0,
                                                  "gates": {}})
        if group["port"] != base["port"]:
            raise GroupError(f"group {base['group']} has registers below both {group['port']} and {base['port']}")
        group["bases"].append(name)
        group["flops"] += len(base["flops"])
        group["register_w"] += base["register_w"]
        group["clock_w"] += base["clock_w"]
        for gate, flops in base["gates"].items():
            group["gates"][gate] = group["gates"].get(gate, 0) + flops
    for name in sorted(macros):
        label, order = match_group(name, MACRO_GROUPS)
        if label in groups:
            raise GroupError(f"SRAM group {label} is matched twice")
        gate = sinks[name]["gate"]
        groups[label] = {"order": len(GROUPS) + order, "kind": "macro", "port": sinks[name]["port"], "bases": [],
                         "macro": name, "flops": 0, "register_w": 0.0, "clock_w": clock_share[name],
                         "gates": {gate or "": 1}}

    # Hold the sums to the totals of each class
    register_total = sum(watts for master, watts in power.values() if clock_kind(master)[0] == "flop")
    clock_total = sum(watts for name, (master, watts) in power.items()
                      if name.startswith(CLOCK_TREE_PREFIXES) or clock_kind(master)[0] == "gate")
    register_sum = sum(group["register_w"] for group in groups.values())
    clock_sum = sum(group["clock_w"] for group in groups.values())
    checks = [("registers", register_sum, register_total), ("clock tree", clock_sum, clock_total)]
    report = os.path.join(os.path.dirname(power_path), os.pardir, "report.json")
    if os.path.isfile(report):
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
        for label, key, value in (("registers", "sequential_power_mw", register_sum),
                                  ("clock tree", "clock_power_mw", clock_sum)):
            if key not in figures:
                raise GroupError(f"{report} has no figure {key}")
            checks.append((f"{label} against sign-off's {key}", value, figures[key] / 1000.0))
    else:
        say(f"no sign-off report at {os.path.normpath(report)}, its power figures are not compared")
    failed = False
    for label, value, total in checks:
        verdict = "pass" if abs(value - total) < 5e-6 else "FAIL"
        failed |= verdict == "FAIL"
        say(f"{label}: groups {value * 1000:.3f} mW, total {total * 1000:.3f} mW, {verdict}")
    if failed:
        raise GroupError("the group sums differ from the class totals")

    # Write the monitor and the grouping
    os.makedirs(args.out, exist_ok=True)
    ordered_bases = sorted(bases, key=lambda name: (bases[name]["order"], natural(bases[name]["group"]), natural(name)))
    ordered_groups = sorted(groups, key=lambda name: (groups[name]["order"], natural(name)))
    gate_sinks = sorted({sink["gate"] for sink in sinks.values() if sink["gate"]})
    monitor = write_monitor(os.path.join(args.out, "monitor.sv"), ordered_bases, bases, ordered_groups, groups,
                            gate_sinks, tree)
    layout = {
        "build": os.path.abspath(args.build),
        "netlist": os.path.abspath(netlist_path),
        "registers": os.path.abspath(registers_path),
        "instances": os.path.abspath(power_path),
        "register_total_w": register_total,
        "clock_total_w": clock_total,
        "partial_bases": mixed,
        "gates": {gate: tree[gate]["port"] for gate in gate_sinks},
        "ports": CLOCK_PORTS,
        "bases": [dict(name=name, **bases[name]) for name in ordered_bases],
        "groups": [dict(name=name, **groups[name]) for name in ordered_groups],
    }
    with open(os.path.join(args.out, "groups.json"), "w") as handle:
        json.dump(layout, handle, indent=1)
    say(f"{len(ordered_groups)} groups of {len(ordered_bases)} registers, monitor written to {monitor}")


def hierarchy(name):
    return f"{BENCH_INSTANCE}.dut." + name.replace("/", ".")


def write_monitor(path, ordered_bases, bases, ordered_groups, groups, gates, tree):
    index = {name: number for number, name in enumerate(ordered_bases)}
    lines = [
        "// Register loads and clock edges of the workload run",
        "// Generated by scripts/power_groups.py from the build's register list and layout netlist",
        "",
        f"module {MONITOR};",
        "",
        "    timeunit 1ns;",
        "    timeprecision 1ps;",
        "",
        f"    {BENCH} {BENCH_INSTANCE} ();",
        "",
        f"    localparam int BASES = {len(ordered_bases)};",
        f"    localparam int GROUPS = {len(ordered_groups)};",
        f"    localparam int GATES = {max(len(gates), 1)};",
        "",
        "    longint run_cycles [2];",
        "    longint loads [BASES];",
        "    longint group_loads [GROUPS];",
        "    longint gate_edges [GATES];",
        "    logic   gate_seen [GATES];",
        "    logic   busy [2];",
        "    logic   changed [BASES];",
        "    string  counts_file;",
        "",
    ]
    for name in ordered_bases:
        number = index[name]
        width = bases[name]["width"]
        lines.append(f"    logic [{width - 1}:0] held_{number}, now_{number};")
    lines += [
        "",
        "    // Hold each register's width to the register list",
        "    initial begin",
        "        for (int k = 0; k < BASES; k++) loads[k] = 0;",
        "        for (int k = 0; k < GROUPS; k++) group_loads[k] = 0;",
        "        for (int k = 0; k < GATES; k++) begin",
        "            gate_edges[k] = 0;",
        "            gate_seen[k] = 1'b0;",
        "        end",
        "        run_cycles[0] = 0;",
        "        run_cycles[1] = 0;",
        "        busy[0] = 1'b0;",
        "        busy[1] = 1'b0;",
    ]
    for name in ordered_bases:
        width = bases[name]["width"]
        lines.append(f"        if ($bits({hierarchy(name)}) != {width}) "
                     f"$fatal(1, \"power groups: {name} has %0d bits, the register list {width}\", "
                     f"$bits({hierarchy(name)}));")
    lines += ["    end", ""]

    # Count gated edges between two falling edges of the clock
    for number, gate in enumerate(gates):
        lines.append(f"    always @(posedge {hierarchy(gate)}.{tree[gate]['output']}) gate_seen[{number}] = 1'b1;")
    lines.append("")

    for domain, port in enumerate(CLOCK_PORTS):
        members = [name for name in ordered_bases if bases[name]["port"] == port]
        lines += [
            f"    // Compare the {port} registers at each falling edge of {port}",
            f"    // The rising edge between two falling edges counts when {BUSY_SIGNAL} was high before it.",
            f"    always @(negedge {BENCH_INSTANCE}.{port}) begin",
        ]
        for name in members:
            lines.append(f"        now_{index[name]} = {{>>{{{hierarchy(name)}}}}};")
        lines += [
            f"        if (busy[{domain}]) begin",
            f"            run_cycles[{domain}]++;",
        ]
        for name in members:
            number = index[name]
            lines.append(f"            changed[{number}] = now_{number} !== held_{number};")
            lines.append(f"            if (changed[{number}]) loads[{number}]++;")
        for group_number, group in enumerate(ordered_groups):
            terms = [f"changed[{index[name]}]" for name in groups[group]["bases"] if bases[name]["port"] == port]
            if terms:
                lines.append(f"            if ({' || '.join(terms)}) group_loads[{group_number}]++;")
        for number, gate in enumerate(gates):
            if tree[gate]["port"] == port:
                lines.append(f"            if (gate_seen[{number}]) gate_edges[{number}]++;")
        lines.append("        end")
        for name in members:
            number = index[name]
            lines.append(f"        held_{number} = now_{number};")
        for number, gate in enumerate(gates):
            if tree[gate]["port"] == port:
                lines.append(f"        gate_seen[{number}] = 1'b0;")
        lines += [
            f"        busy[{domain}] = {BENCH_INSTANCE}.dut.{BUSY_SIGNAL};",
            "    end",
            "",
        ]

    lines += [
        "    // Write the counts when the bench finishes",
        "    final begin",
        "        int handle;",
        "        if (!$value$plusargs(\"counts=%s\", counts_file)) counts_file = \"counts.tsv\";",
        "        handle = $fopen(counts_file, \"w\");",
    ]
    for domain, port in enumerate(CLOCK_PORTS):
        lines.append(f"        $fwrite(handle, \"cycles\\t{port}\\t%0d\\n\", run_cycles[{domain}]);")
    for name in ordered_bases:
        lines.append(f"        $fwrite(handle, \"register\\t{name}\\t%0d\\n\", loads[{index[name]}]);")
    for number, group in enumerate(ordered_groups):
        if groups[group]["kind"] == "registers":
            lines.append(f"        $fwrite(handle, \"group\\t{group}\\t%0d\\n\", group_loads[{number}]);")
    for number, gate in enumerate(gates):
        lines.append(f"        $fwrite(handle, \"gate\\t{gate}\\t%0d\\n\", gate_edges[{number}]);")
    lines += [
        "        $fclose(handle);",
        "        $display(\"power groups: counts written to %s\", counts_file);",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def read_counts(path):
    counts = {"cycles": {}, "register": {}, "group": {}, "gate": {}}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in counts or not fields[2].isdigit():
                raise GroupError(f"unparsed line in {path}: {line.strip()}")
            counts[fields[0]][fields[1]] = int(fields[2])
    return counts


def count(counts, kind, name):
    if name not in counts[kind]:
        raise GroupError(f"the counts have no {kind} {name}")
    return counts[kind][name]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}" if cell != "" else
                         f"   {'*' if number == 0 else ' '} -")
    return lines


# Name the commit whose RTL and bench were simulated
def checkout(source):
    def git(*words):
        try:
            return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError) as error:
            raise GroupError(f"git {' '.join(words)} failed: {error}")

    if source:
        if git("diff", "--name-only", source, "--", *SIMULATED):
            raise GroupError(f"the simulated RTL or bench differs from commit {source}")
        return f"commit {git('rev-parse', '--short', source)}"
    changed = git("status", "--porcelain", "--untracked-files=no", "--", *SIMULATED)
    return f"commit {git('rev-parse', '--short', 'HEAD')}" + (" with local changes" if changed else "")


def literal(text):
    return f"``{text}``" if text else ""


def table(args):
    with open(need(os.path.join(args.out, "groups.json"))) as handle:
        layout = json.load(handle)
    counts = read_counts(args.counts)
    cycles = {port: count(counts, "cycles", port) for port in layout["ports"]}
    for port, value in cycles.items():
        if value == 0:
            raise GroupError(f"the run has no {port} cycle while {BUSY_SIGNAL} is high")
    say("run cycles " + ", ".join(f"{port} {value}" for port, value in cycles.items()))

    def activity(gates):
        total = sum(gates.values())
        edges = 0.0
        for gate, flops in gates.items():
            share = 1.0 if not gate else count(counts, "gate", gate) / cycles[layout["gates"][gate]]
            edges += share * flops
        return edges / total

    def gate_label(gates, style=str):
        return ", ".join(style(name) if name else "none" for name in sorted(gates))

    group_rows = []
    for group in layout["groups"]:
        port = group["port"]
        if group["kind"] == "registers":
            load = count(counts, "group", group["name"]) / cycles[port]
        else:
            load = None
        group_rows.append({"name": group["name"], "port": port, "gates": group["gates"],
                           "flops": group["flops"], "load": load, "activity": activity(group["gates"]),
                           "register_mw": group["register_w"] * 1000, "clock_mw": group["clock_w"] * 1000})
    base_rows = []
    for base in layout["bases"]:
        port = base["port"]
        base_rows.append({"name": base["name"], "group": base["group"], "port": port,
                          "flops": len(base["flops"]), "load": count(counts, "register", base["name"]) / cycles[port],
                          "activity": activity(base["gates"]), "register_mw": base["register_w"] * 1000,
                          "clock_mw": base["clock_w"] * 1000})
    register_mw = sum(row["register_mw"] for row in group_rows)
    clock_mw = sum(row["clock_mw"] for row in group_rows)
    flops = sum(row["flops"] for row in group_rows)
    for label, value, total in (("registers", register_mw, layout["register_total_w"] * 1000),
                                ("clock tree", clock_mw, layout["clock_total_w"] * 1000)):
        if abs(value - total) >= 0.005:
            raise GroupError(f"{label} rows add up to {value:.3f} mW against {total:.3f} mW")

    def share(value):
        return "" if value is None else f"{value:.4f}"

    # Tab-separated tables
    with open(os.path.join(args.out, "power_groups.tsv"), "w") as handle:
        handle.write("group\tclock\tgate\tflops\tload_share\tclock_activity\tregister_mw\tclock_tree_mw\n")
        for row in group_rows:
            load = "" if row["load"] is None else f"{row['load']:.6f}"
            handle.write(f"{row['name']}\t{row['port']}\t{gate_label(row['gates'])}\t{row['flops']}\t{load}\t"
                         f"{row['activity']:.6f}\t{row['register_mw']:.4f}\t{row['clock_mw']:.4f}\n")
    with open(os.path.join(args.out, "power_registers.tsv"), "w") as handle:
        handle.write("register\tgroup\tclock\tflops\tload_share\tclock_activity\tregister_mw\tclock_tree_mw\n")
        for row in base_rows:
            handle.write(f"{row['name']}\t{row['group']}\t{row['port']}\t{row['flops']}\t{row['load']:.6f}\t"
                         f"{row['activity']:.6f}\t{row['register_mw']:.4f}\t{row['clock_mw']:.4f}\n")

    # Document
    commit = checkout(args.source)
    run_cycles = " and ".join(f"{value} {port} cycles" for port, value in cycles.items())
    lines = [
        "Register and clock power by group",
        "=================================",
        "",
        f"Generated by scripts/power_groups.py from the build in {layout['build']}.",
        "",
        "The power of every flop and every clock tree cell comes from sign-off's instance power of the workload "
        "run (instances.tsv). The flop counts come from the layout netlist and include the scan flops. The loads "
        f"come from a simulation of the RTL of {commit} on the locked testbench's workload run "
        "(``+test=workload +period_ns=7.3``), with a monitor beside the bench that compares every register at "
        "each falling clock edge with its value at the one before. The layout netlist is proved equivalent to "
        "the RTL that it was built from.",
        "",
        f"A run cycle is a rising edge of a clock at which ``{BUSY_SIGNAL}`` was high at the falling edge before "
        f"it. The run has {run_cycles}. Registers on clk count per clk cycle. Registers on pclk (the port and its "
        "reset synchronizer) count per pclk cycle, in the same busy window.",
        "",
        "Groups",
        "------",
        "",
        "The load share is the share of run cycles in which at least one register of the group takes a new value. "
        "The clock activity is the share of run cycles in which its flops receive a clock edge. It is 1 for flops "
        "on an ungated clock, and the measured share of edges of the gated clock below the named clock gate "
        "otherwise. Each clock buffer and clock gate's power is split in equal parts among the flop and SRAM "
        "clock pins below it. The SRAM rows hold the clock tree power of the SRAM clock pins alone, because the "
        "SRAMs' own power is not register power.",
        "",
    ]
    header = ["Group", "Clock", "Clock gate", "Flops", "Load share", "Clock activity", "Registers (mW)",
              "Clock tree (mW)"]
    rows = [[literal(row["name"]), row["port"], gate_label(row["gates"], literal), str(row["flops"]) if row["flops"] else "", share(row["load"]),
             share(row["activity"]), f"{row['register_mw']:.3f}" if row["flops"] else "", f"{row['clock_mw']:.3f}"]
            for row in group_rows]
    rows.append(["Total", "", "", str(flops), "", "", f"{register_mw:.3f}", f"{clock_mw:.3f}"])
    lines += list_table(header, rows)
    lines += [
        "",
        f"The rows add up to the totals of the instance power: {layout['register_total_w'] * 1000:.3f} mW in "
        f"the flops and {layout['clock_total_w'] * 1000:.3f} mW in the clock tree buffers and clock gates.",
        "",
        "Registers",
        "---------",
        "",
        "The same figures for each register of the RTL, so that you can see where a finer clock gate pays.",
        "",
    ]
    header = ["Register", "Group", "Flops", "Load share", "Clock activity", "Registers (mW)", "Clock tree (mW)"]
    rows = [[literal(row["name"]), literal(row["group"]), str(row["flops"]), share(row["load"]), share(row["activity"]),
             f"{row['register_mw']:.3f}", f"{row['clock_mw']:.3f}"] for row in base_rows]
    lines += list_table(header, rows)
    if layout["partial_bases"]:
        lines += ["", "These registers keep only some of their bits as flops, and their loads are counted on "
                  "every bit: " + ", ".join(layout["partial_bases"]) + "."]
    with open(os.path.join(args.out, "power_groups.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"{len(group_rows)} groups and {len(base_rows)} registers written to "
        f"{os.path.join(args.out, 'power_groups.rst')} and .tsv")


def main():
    parser = argparse.ArgumentParser(description="Register and clock power by group")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the clocks, group the flops and write the monitor")
    step.add_argument("--build", required=True, help="build folder with synth/, layout/ and signoff/full/")
    step.add_argument("--out", required=True, help="folder for the monitor and the grouping")
    step.add_argument("--registers", help="register list instead of the build's synth/registers.tsv")
    step.add_argument("--netlist", help="netlist instead of the build's layout/final.v")
    step.add_argument("--instances", help="instance power instead of the build's signoff/full/power/instances.tsv")
    step = steps.add_parser("table", help="write the tables from the grouping and the run's counts")
    step.add_argument("--out", required=True, help="folder of the prepare step")
    step.add_argument("--counts", required=True, help="counts written by the monitor")
    step.add_argument("--source", help="commit whose RTL and bench the simulated checkout must hold")
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
        else:
            table(args)
    except GroupError as error:
        say(f"FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
