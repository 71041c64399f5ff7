#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1]
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        assigns[net_name(left)] = net_name(right)
    return cells, drivers, assigns


def is_scan_flop(master, connections):
    return "SCD" in connections and "SCE" in connections and "CLK" in connections


def is_spare_flop(connections, cells, drivers, loads):
    # A spare has every input on a tie cell and its output open
    for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
        driver = drivers.get(connections.get(pin))
        if driver is None or not cells[driver[0]][0].startswith(("sg13g2_tielo", "sg13g2_tiehi")):
            return False
    output = connections.get("Q")
    return not output or loads.get(output, 0) == 0


def count_loads(cells):
    loads = {}
    for master, connections in cells.values():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                loads[net] = loads.get(net, 0) + 1
    return loads


def reaches_port(net, port, cells, drivers, assigns):
    # Repair may drive a port's loads through buffers or inverter pairs, so the port must be reached uninverted
    inverted = False
    for _ in range(64):
        if net == port:
            return not inverted
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return False
        name, _pin = drivers[net]
        master, connections = cells[name]
        if master.startswith("sg13g2_inv"):
            inverted = not inverted
        elif not master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return False
        net = connections["A"]
    return False


def trace(index, cells, drivers, assigns):
    scan_in = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inverted = False
    while True:
        if net == scan_in:
            break
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            raise ValueError(f"chain {index}: net {net} has no driver after {len(flops)} flops")
        name, _pin = drivers[net]
        master, connections = cells[name]
        if is_scan_flop(master, connections):
            if name in flops:
                raise ValueError(f"chain {index}: loop at {name}")
            flops.append(name)
            net = connections["SCD"]
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            # Hold repair puts delay cells on the scan links, which pass the data unchanged
            net = connections["A"]
        elif master.startswith("sg13g2_inv"):
            inverted = not inverted
            net = connections["A"]
        elif master.startswith("sg13g2_and2"):
            # The scan ports are gated with scan_mode, so follow the other input
            if reaches_port(connections["B"], "scan_mode", cells, drivers, assigns):
                net = connections["A"]
            elif reaches_port(connections["A"], "scan_mode", cells, drivers, assigns):
                net = connections["B"]
            else:
                raise ValueError(f"chain {index}: {master} {name} is not a scan_mode gate")
        else:
            raise ValueError(f"chain {index}: broken at {master} {name}, net {net}")
    flops.reverse()
    clocks = set()
    for name in flops:
        clocks.add(clock_port(cells[name][1]["CLK"], cells, drivers, assigns))
    return flops, inverted, clocks


def clock_port(net, cells, drivers, assigns):
    for _ in range(256):
        if net in ("clk", "pclk"):
            return net
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return "none"
        name, _pin = drivers[net]
        master, connections = cells[name]
        net = connections.get("CLK", connections.get("A"))
        if net is None:
            return "none"
    return "none"


def plant_fault(netlist, chain, copy, cells, drivers, assigns):
    flops, _inverted, _clocks = trace(chain, cells, drivers, assigns)
    victim = flops[len(flops) // 2]
    with open(netlist) as handle:
        text = handle.read()
    written = victim if re.fullmatch(r"\w+", victim) else "\\" + victim
    start = text.index(f"{cells[victim][0]} {written} ")
    end = text.index(");", start)
    instance = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end])
    with open(copy, "w") as handle:
        handle.write(text[:start] + instance + text[end:])
    print(f"scan chains: planted fault in {copy}, {victim} (flop {len(flops) // 2} of chain {chain}) "
          "has scan enable tied low")


def plant_spare_fault(netlist, copy, victim, cells):
    # Drive the spare's data from the reset port, so that it is no longer tied
    with open(netlist) as handle:
        text = handle.read()
    start = text.index(f"{cells[victim][0]} {victim} ")
    end = text.index(");", start)
    instance = re.sub(r"\.D\([^)]*\)", ".D(rst_n)", text[start:end])
    with open(copy, "w") as handle:
        handle.write(text[:start] + instance + text[end:])
    print(f"scan chains: planted fault in {copy}, spare flop {victim} takes its data from rst_n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--plant-fault", nargs=2, metavar=("CHAIN", "COPY"),
                        help="write a copy whose chain holds one flop with scan enable tied low")
    parser.add_argument("--plant-spare-fault", metavar="COPY",
                        help="write a copy in which one spare flop takes its data from a port")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"scan chains: reading {arguments.netlist}", flush=True)
    cells, drivers, assigns = read_netlist(arguments.netlist)
    scan_flops = {name for name, (master, pins) in cells.items() if is_scan_flop(master, pins)}
    print(f"scan chains: {len(cells)} cells, {len(scan_flops)} scan flops", flush=True)
    if not scan_flops:
        print("scan chains: FAIL, no scan flops in the netlist")
        return 1

    # Trace each chain back from its output
    failures = 0
    on_chain = set()
    lengths = []
    inversions = []
    for index in range(arguments.chains):
        try:
            flops, inverted, clocks = trace(index, cells, drivers, assigns)
        except ValueError as error:
            print(f"scan chains: FAIL, {error}")
            failures += 1
            lengths.append(0)
            inversions.append(0)
            continue
        on_chain.update(flops)
        lengths.append(len(flops))
        inversions.append(int(inverted))
        clock = ", ".join(sorted(clocks))
        print(f"scan chains: chain {index}: {len(flops)} flops on {clock}, "
              f"{'inverting' if inverted else 'not inverting'}, {flops[0]} to {flops[-1]}")
        if len(clocks) != 1 or "none" in clocks:
            print(f"scan chains: FAIL, chain {index} mixes or loses clocks ({clock})")
            failures += 1

    # Every scan flop but the tied spares must sit on a chain
    loads = count_loads(cells)
    spares = sorted(name for name in scan_flops - on_chain if is_spare_flop(cells[name][1], cells, drivers, loads))
    if spares:
        print(f"scan chains: {len(spares)} spare flops on no chain, every input tied and the output open: "
              f"{' '.join(spares)}")
    missing = sorted(scan_flops - on_chain - set(spares))
    if missing:
        print(f"scan chains: FAIL, {len(missing)} scan flops are on no chain, first {missing[0]}")
        failures += 1
    print(f"scan chains: {len(on_chain)} of {len(scan_flops)} scan flops on {arguments.chains} chains")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"// generated by scripts/scan_chains.py from {arguments.netlist}\n")
            for index, (length, inverted) in enumerate(zip(lengths, inversions)):
                handle.write(f"+chain_length_{index}={length}\n+chain_inverted_{index}={inverted}\n")

    if arguments.plant_fault and not failures:
        plant_fault(arguments.netlist, int(arguments.plant_fault[0]), arguments.plant_fault[1],
                    cells, drivers, assigns)
    if arguments.plant_spare_fault and not failures:
        if not spares:
            print("scan chains: FAIL, no spare flop to plant a fault in")
            return 1
        plant_spare_fault(arguments.netlist, arguments.plant_spare_fault, spares[0], cells)

    if failures:
        print(f"scan chains: FAIL, {failures} problems")
        return 1
    print("scan chains: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
