#!/usr/bin/env python3
# Clock gate enable trace comparison

import argparse
import re
import sys

REPORTED = 20


def read_gates(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def read_trace(path):
    names = []
    rows = []
    length = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            gate = re.match(r"# gate (\d+) (\S+)$", line)
            if gate:
                if int(gate.group(1)) != len(names):
                    raise ValueError(f"{path}:{number}: gate {gate.group(1)} out of order")
                names.append(gate.group(2))
                continue
            exponent = re.match(r"# exponent length (\d+)$", line)
            if exponent:
                length = int(exponent.group(1))
                continue
            if re.match(r"# end after \d+ cycles$", line):
                ended = True
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) != len(rows):
                raise ValueError(f"{path}:{number}: expected cycle {len(rows)} and the enables")
            if len(fields[1]) != len(names) or not re.fullmatch(r"[01xz]+", fields[1]):
                raise ValueError(f"{path}:{number}: expected {len(names)} enables, found '{fields[1]}'")
            rows.append(fields[1])
    if length is None:
        raise ValueError(f"{path}: the trace gives no exponent length")
    if not ended:
        raise ValueError(f"{path}: the trace has no end line, so the run stopped early")
    return names, length, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--gates", required=True, help="gate list generated from the RTL")
    arguments = parser.parse_args()

    # Read the gate list and both traces
    try:
        gates = read_gates(arguments.gates)
        first_names, first_length, first = read_trace(arguments.first)
        second_names, second_length, second = read_trace(arguments.second)
    except (OSError, ValueError) as error:
        print(f"gate trace compare: FAIL, {error}")
        return 1
    print(f"gate trace compare: {len(gates)} gates in the RTL, {arguments.first} has {len(first)} cycles, "
          f"{arguments.second} has {len(second)}")

    # Only runs of equal exponent length must match
    if first_length != second_length:
        print(f"gate trace compare: FAIL, the exponent lengths {first_length} and {second_length} differ")
        return 1

    # Hold both traces to the gate list
    failures = 0
    if not gates:
        print(f"gate trace compare: FAIL, {arguments.gates} lists no gate")
        return 1
    for path, names in ((arguments.first, first_names), (arguments.second, second_names)):
        if len(names) != len(gates):
            print(f"gate trace compare: FAIL, {path} records {len(names)} gates, the RTL has {len(gates)}")
            failures += 1
        elif names != gates:
            print(f"gate trace compare: FAIL, the gates of {path} are not those of {arguments.gates}")
            failures += 1
    if not first or not second:
        print("gate trace compare: FAIL, a trace is empty")
        failures += 1
    if failures:
        return 1

    # Flag enables that are unknown in either run
    unknown = 0
    for path, rows in ((arguments.first, first), (arguments.second, second)):
        for cycle, row in enumerate(rows):
            for gate, value in enumerate(row):
                if value not in "01":
                    unknown += 1
                    if unknown <= REPORTED:
                        print(f"gate trace compare: {path} cycle {cycle}, gate {gates[gate]} enable is {value}")
    if unknown:
        print(f"gate trace compare: FAIL, {unknown} unknown enables")
        failures += 1

    # Compare the runs cycle by cycle and gate by gate
    differences = 0
    cycles = 0
    for cycle, (left, right) in enumerate(zip(first, second)):
        if left == right:
            continue
        cycles += 1
        for gate, (one, other) in enumerate(zip(left, right)):
            if one != other:
                differences += 1
                if differences <= REPORTED:
                    print(f"gate trace compare: cycle {cycle}, gate {gates[gate]} enable {one} against {other}")
    if differences > REPORTED:
        print(f"gate trace compare: {differences - REPORTED} more differences not listed")
    if len(first) != len(second):
        print(f"gate trace compare: FAIL, the runs differ in length by {abs(len(first) - len(second))} cycles")
        failures += 1
    if differences:
        print(f"gate trace compare: FAIL, {differences} enables differ in {cycles} of {min(len(first), len(second))} cycles")
        failures += 1
    if failures:
        return 1
    print(f"gate trace compare: pass, {len(gates)} gate enables equal in all {len(first)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
