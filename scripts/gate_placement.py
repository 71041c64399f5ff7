#!/usr/bin/env python3
# Clock gate placement report

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def say(text):
    print(f"gate placement: {text}", flush=True)


# Read the placed origin of every component
def read_def(path):
    units = None
    places = {}
    inside = False
    with open(power_groups.need(path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        raise power_groups.GroupError(f"no units or no placed components in {path}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def main():
    parser = argparse.ArgumentParser(description="distance of each clock gate from the flops it clocks")
    parser.add_argument("--netlist", default="build/layout/final.v")
    parser.add_argument("--def", dest="layout", default="build/layout/final.def")
    args = parser.parse_args()
    try:
        say(f"reading {args.netlist} and {args.layout}")
        cells, loads = power_groups.read_netlist(args.netlist)
        tree, sinks = power_groups.trace_clocks(cells, loads)
        places = read_def(args.layout)
        gates = sorted((name for name, cell in tree.items() if cell["kind"] == "gate"), key=power_groups.natural)
        if not gates:
            raise power_groups.GroupError("no clock gate found below the clock ports")
        print(f"{'Clock gate':48s} {'Flops':>5s} {'To centre':>10s} {'Spread':>8s} {'Farthest':>9s}")
        distances = []
        for gate in gates:
            flops = [name for name, sink in sinks.items() if sink["gate"] == gate and sink["kind"] == "flop"]
            if not flops:
                raise power_groups.GroupError(f"{gate} clocks no flop")
            missing = [name for name in flops + [gate] if name not in places]
            if missing:
                raise power_groups.GroupError(f"{missing[0]} has no placement in {args.layout}")
            points = [places[name] for name in flops]
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            gate_x, gate_y = places[gate]
            to_centre = math.hypot(gate_x - centre_x, gate_y - centre_y)
            spread = max(math.hypot(x - centre_x, y - centre_y) for x, y in points)
            farthest = max(math.hypot(x - gate_x, y - gate_y) for x, y in points)
            distances.append(to_centre)
            print(f"{gate:48s} {len(flops):5d} {to_centre:8.1f} um {spread:6.1f} um {farthest:7.1f} um")
        distances.sort()
        say(f"{len(gates)} clock gates, distance to the centre of their flops: median "
            f"{distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um")
    except (power_groups.GroupError, OSError) as error:
        say(f"FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
