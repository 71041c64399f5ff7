#!/usr/bin/env python3
# Bank access trace comparison

import argparse
import sys


def read_trace(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 19:
                raise ValueError(f"{path}:{number}: expected 19 fields, found {len(fields)}")
            rows.append(fields[1:])
    return rows


def compare(first, second):
    differences = 0
    for cycle, (left, right) in enumerate(zip(first, second)):
        if left == right:
            continue
        differences += 1
        if differences <= 10:
            for index in range(0, 18, 3):
                if left[index:index + 3] != right[index:index + 3]:
                    print(f"trace compare: cycle {cycle}, bank {left[index]}: enable, write, read and address "
                          f"{' '.join(left[index + 1:index + 3])} against {' '.join(right[index + 1:index + 3])}")
    if len(first) != len(second):
        print(f"trace compare: FAIL, the runs differ in length by {abs(len(first) - len(second))} cycles")
        return 1
    if differences:
        print(f"trace compare: FAIL, {differences} of {len(first)} cycles differ")
        return 1
    print(f"trace compare: pass, {len(first)} cycles equal in every bank")
    return 0


def find_period(rows):
    middle = len(rows) // 2
    for period in range(1, len(rows) // 8):
        if all(rows[middle + k] == rows[middle + k + period] for k in range(4 * period)):
            return period
    return 0


def check_steady(path, rows):
    # Every exponent bit must repeat the same accesses, so the cycles that equal the cycle one period
    # later form one unbroken section between the set-up and the final steps.
    period = find_period(rows)
    if not period:
        print(f"trace steady: FAIL, {path} has no repeating section in its middle")
        return 1
    sections = []
    start = None
    for cycle in range(len(rows) - period):
        if rows[cycle] == rows[cycle + period]:
            if start is None:
                start = cycle
        elif start is not None:
            sections.append((start, cycle))
            start = None
    if start is not None:
        sections.append((start, len(rows) - period))
    long_sections = [section for section in sections if section[1] - section[0] > period]
    for first, last in long_sections:
        print(f"trace steady: {path}, period {period} cycles, steady from cycle {first} to {last + period} "
              f"({(last + period - first) // period} periods)")
    if len(long_sections) != 1:
        print(f"trace steady: FAIL, the steady section of {path} is broken into {len(long_sections)} parts")
        return 1
    print(f"trace steady: pass, {path} repeats without a break")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--steady", action="store_true", help="also check that each trace repeats one period")
    arguments = parser.parse_args()

    # Read both traces
    try:
        first = read_trace(arguments.first)
        second = read_trace(arguments.second)
    except (OSError, ValueError) as error:
        print(f"trace compare: FAIL, {error}")
        return 1
    print(f"trace compare: {arguments.first} has {len(first)} cycles, {arguments.second} has {len(second)}")
    if not first or not second:
        print("trace compare: FAIL, a trace is empty")
        return 1

    # Compare the runs, then each run with itself one period on
    failures = compare(first, second)
    if arguments.steady:
        failures += check_steady(arguments.first, first)
        failures += check_steady(arguments.second, second)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
