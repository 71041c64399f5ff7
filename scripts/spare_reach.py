#!/usr/bin/env python3
# Reach of each spare kind

import argparse
import os
import re
import subprocess
import sys

# Each kind with its driven input and the levels that let that input through
KINDS = {
    "sg13g2_inv_1": ("A", {}),
    "sg13g2_buf_2": ("A", {}),
    "sg13g2_and2_1": ("A", {"B": 1}),
    "sg13g2_nand2_1": ("A", {"B": 1}),
    "sg13g2_nor2_1": ("A", {"B": 0}),
    "sg13g2_xnor2_1": ("A", {"B": 0}),
    "sg13g2_mux2_1": ("A0", {"A1": 0, "S": 0}),
    "sg13g2_a21oi_1": ("A1", {"A2": 1, "B1": 0}),
    "sg13g2_o21ai_1": ("A1", {"A2": 0, "B1": 1}),
    "sg13g2_a22oi_1": ("A1", {"A2": 1, "B1": 0, "B2": 0}),
    "sg13g2_a221oi_1": ("A1", {"A2": 1, "B1": 0, "B2": 0, "C1": 0}),
    "sg13g2_dlygate4sd3_1": ("A", {}),
}
OUTPUTS = {"sg13g2_mux2_1": "X", "sg13g2_and2_1": "X", "sg13g2_buf_2": "X", "sg13g2_dlygate4sd3_1": "X"}
SEGMENTS = 20


def layer_rc(path, layer):
    # Resistance in kohm/um and capacitance in pF/um, as the kit's RC file gives them
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", line.strip())
            if match:
                return float(match.group(1)) * 1000.0, float(match.group(2)) * 1000.0
    sys.exit(f"spare reach: FAIL, no RC of {layer} in {path}")


def main():
    parser = argparse.ArgumentParser(description="Slew at a flop input at the end of a wire from each spare kind")
    parser.add_argument("lib", help="slow-corner Liberty of the cells")
    parser.add_argument("rc", help="the kit's layer RC file")
    parser.add_argument("out", help="folder for the netlist, parasitics and script")
    parser.add_argument("--layer", default="Metal3")
    parser.add_argument("--slew-ns", type=float, default=0.45, help="slew that ends a kind's reach")
    parser.add_argument("--input-slew-ns", type=float, default=0.3)
    parser.add_argument("--claim", nargs=2, action="append", default=[], metavar=("KIND", "UM"),
                        help="reach that the specification gives a kind")
    parser.add_argument("--repeater", nargs=3, metavar=("KIND", "UM", "NS"),
                        help="largest slew that the specification gives a repeater at a length")
    args = parser.parse_args()

    ohm_per_um, ff_per_um = layer_rc(args.rc, args.layer)
    lengths = list(range(10, 810, 5))
    os.makedirs(args.out, exist_ok=True)
    print(f"spare reach: {args.layer} at {ohm_per_um:.3f} ohm/um and {ff_per_um:.4f} fF/um, {len(KINDS)} kinds, "
          f"{lengths[0]} to {lengths[-1]} um", flush=True)

    # One driver and one flop load for each kind and length
    cells, nets, spef = [], [], []
    for kind, (pin, levels) in KINDS.items():
        for length in lengths:
            tag = f"{kind[7:]}_{length}"
            connections = [f".{pin}(in)"] + [f".{name}(1'b{level})" for name, level in levels.items()]
            connections.append(f".{OUTPUTS.get(kind, 'Y')}(w_{tag})")
            cells.append(f"  {kind} d_{tag} ({', '.join(connections)});")
            cells.append(f"  sg13g2_sdfrbpq_1 f_{tag} (.D(w_{tag}), .CLK(clk), .RESET_B(1'b1), .SCD(1'b0), "
                         f".SCE(1'b0));")
            nets.append(f"w_{tag}")
            spef.append(ladder(f"w_{tag}", f"d_{tag}:{OUTPUTS.get(kind, 'Y')}", f"f_{tag}:D", length,
                               ohm_per_um, ff_per_um))
    with open(os.path.join(args.out, "reach.v"), "w") as handle:
        handle.write("module reach (in, clk);\n  input in;\n  input clk;\n")
        handle.write("".join(f"  wire {net};\n" for net in nets))
        handle.write("\n".join(cells) + "\nendmodule\n")
    with open(os.path.join(args.out, "reach.spef"), "w") as handle:
        handle.write('*SPEF "IEEE 1481-1998"\n*DESIGN "reach"\n*DATE ""\n*VENDOR ""\n*PROGRAM "spare_reach.py"\n'
                     '*VERSION "1"\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                     '*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
        handle.write("\n".join(spef))
    with open(os.path.join(args.out, "reach.tcl"), "w") as handle:
        handle.write(f"read_liberty {args.lib}\nread_verilog reach.v\nlink_design reach\n"
                     "create_clock -period 7.3 [get_ports clk]\nset_input_delay 0 -clock clk [get_ports in]\n"
                     f"set_input_transition {args.input_slew_ns} [get_ports in]\nread_spef reach.spef\n"
                     "foreach pin [get_pins f_*/D] {\n"
                     "    puts \"slew [get_full_name $pin] [get_property $pin slew_max]\"\n}\n")

    # Time them
    result = subprocess.run(["sta", "-no_splash", "-exit", "reach.tcl"], cwd=args.out, capture_output=True,
                            text=True)
    with open(os.path.join(args.out, "reach.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    slews = {}
    for line in result.stdout.splitlines():
        match = re.match(r"slew f_(\w+)_(\d+)/D (\S+)$", line)
        if match:
            slews[("sg13g2_" + match.group(1), int(match.group(2)))] = float(match.group(3))
    if result.returncode != 0 or len(slews) != len(KINDS) * len(lengths):
        print(f"spare reach: FAIL, the timing run gave {len(slews)} of {len(KINDS) * len(lengths)} slews "
              f"(exit {result.returncode}), see {args.out}/reach.log")
        return 1

    # Reach of each kind, and the specification's figures against it
    failures = 0
    reach = {}
    for kind in KINDS:
        inside = [length for length in lengths if slews[(kind, length)] <= args.slew_ns]
        reach[kind] = max(inside) if inside else 0
        print(f"spare reach: {kind} reaches {reach[kind]} um at {args.slew_ns} ns "
              f"(100 um {slews[(kind, 100)]:.3f} ns, 200 um {slews[(kind, 200)]:.3f} ns, "
              f"400 um {slews[(kind, 400)]:.3f} ns)")
    for kind, claimed in args.claim:
        claimed = int(claimed)
        if kind not in reach or reach[kind] < claimed:
            print(f"spare reach: FAIL, the specification gives {kind} {claimed} um, the timing run "
                  f"{reach.get(kind, 0)} um")
            failures += 1
    if args.repeater:
        kind, length, limit = args.repeater[0], int(args.repeater[1]), float(args.repeater[2])
        if slews[(kind, length)] > limit:
            print(f"spare reach: FAIL, {kind} gives {slews[(kind, length)]:.3f} ns at {length} um, the "
                  f"specification at most {limit} ns")
            failures += 1
    if failures:
        print(f"spare reach: FAIL, {failures} figures of the specification are not met")
        return 1
    print(f"spare reach: pass, {len(args.claim)} reaches and the repeater as the specification gives them")
    return 0


def ladder(net, driver, load, length, ohm_per_um, ff_per_um):
    # A uniform RC line in equal segments, from the driver's pin to the flop's
    step = length / SEGMENTS
    lines = [f"*D_NET {net} {length * ff_per_um:.4f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
    nodes = [driver] + [f"{net}:{index}" for index in range(1, SEGMENTS)] + [load]
    for index, node in enumerate(nodes[1:], start=1):
        lines.append(f"{index} {node} {step * ff_per_um:.5f}")
    lines.append("*RES")
    for index in range(SEGMENTS):
        lines.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {step * ohm_per_um:.4f}")
    lines.append("*END\n")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
