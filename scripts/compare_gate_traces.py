#!/usr/bin/env python3
# Clock gate enable trace comparison

import argparse
import re
import sys

REPORTED = 20


def read_gates(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


HEADERS = {
    "lanes": r"# lanes (\d+)$",
    "stall seed": r"# stall seed (\d+)$",
    "exponent length": r"# exponent length (\d+)$",
    "start": r"# start at clk cycle (\d+)$",
    "final borrow": r"# final borrow ([01])$",
    "waits": r"# random word waits (\d+)$",
}


def read_trace(path):
    names = []
    rows = []
    headers = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            gate = re.match(r"# gate (\d+) (\S+)$", line)
            if gate:
                if int(gate.group(1)) != len(names):
                    raise ValueError(f"{path}:{number}: gate {gate.group(1)} out of order")
                names.append(gate.group(2))
                continue
            header = [key for key, pattern in HEADERS.items() if re.match(pattern, line)]
            if header:
                headers[header[0]] = int(re.match(HEADERS[header[0]], line).group(1))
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
    if not ended:
        raise ValueError(f"{path}: the trace has no end line, so the run stopped early")
    missing = [key for key in HEADERS if key not in headers]
    if missing:
        raise ValueError(f"{path}: the trace gives no {', '.join(missing)}")
    return names, headers, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--gates", required=True, help="gate list generated from the RTL")
    parser.add_argument("--both-borrows", action="store_true", help="the final borrow must differ between the runs")
    parser.add_argument("--stalls", action="store_true", help="both runs must wait for random words")
    arguments = parser.parse_args()

    # Read the gate list and both traces
    try:
        gates = read_gates(arguments.gates)
        first_names, first_headers, first = read_trace(arguments.first)
        second_names, second_headers, second = read_trace(arguments.second)
    except (OSError, ValueError) as error:
        print(f"gate trace compare: FAIL, {error}")
        return 1
    print(f"gate trace compare: {len(gates)} gates in the RTL, {arguments.first} has {len(first)} cycles, "
          f"{arguments.second} has {len(second)}")

    # Only runs of equal setup must match
    # The start cycle must agree too, or the random port stalls would fall at other points of the runs.
    for key in ("exponent length", "lanes", "stall seed", "start"):
        if first_headers[key] != second_headers[key]:
            print(f"gate trace compare: FAIL, the {key} differs, {first_headers[key]} against {second_headers[key]}")
            return 1
    print(f"gate trace compare: exponent length {first_headers['exponent length']}, {first_headers['lanes']} lanes, "
          f"stall seed {first_headers['stall seed']}, start at clk cycle {first_headers['start']}, "
          f"final borrow {first_headers['final borrow']} and {second_headers['final borrow']}, "
          f"random word waits {first_headers['waits']} and {second_headers['waits']}")

    # Hold the pair to what it was chosen for
    if arguments.both_borrows and first_headers["final borrow"] == second_headers["final borrow"]:
        print("gate trace compare: FAIL, the final borrow is the same in both runs")
        return 1
    if arguments.stalls and (first_headers["stall seed"] == 0 or not first_headers["waits"] or not second_headers["waits"]):
        print("gate trace compare: FAIL, a run did not wait for random words")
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
