#!/usr/bin/env python3
"""Compare two sets of port figures"""

import argparse
import re
import sys

LINE = re.compile(r"^\{?([^{}\s]+)\}?\s+(\S+)\s+(setup|hold|late|early)\s+(-?\d+\.\d+)$")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"figures: FAIL {path} line {number} is not a port figure: '{line}'")
            figures[match.groups()[:3]] = float(match.group(4))
    if not figures:
        sys.exit(f"figures: FAIL {path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="figures of one session")
    parser.add_argument("other", help="figures of the other session")
    parser.add_argument("--label", required=True, help="name of the comparison in the messages")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    arguments = parser.parse_args()
    reference = read_figures(arguments.reference)
    other = read_figures(arguments.other)
    failures = []

    # Match the ports
    for key in sorted(set(reference) - set(other)):
        failures.append(f"{' '.join(key)} is only in {arguments.reference}")
    for key in sorted(set(other) - set(reference)):
        failures.append(f"{' '.join(key)} is only in {arguments.other}")

    # Compare each figure
    worst = (0.0, None)
    for key in sorted(set(reference) & set(other)):
        difference = abs(other[key] - reference[key]) * 1000.0
        if difference > worst[0]:
            worst = (difference, key)
        if difference > arguments.tolerance_ps:
            port, clock, check = key
            failures.append(f"{port} {check} on {clock} is {reference[key]:.4f} ns in {arguments.reference} and "
                            f"{other[key]:.4f} ns in {arguments.other}")
    where = f" ({worst[1][0]} {worst[1][2]} on {worst[1][1]})" if worst[1] else ""
    print(f"figures: {arguments.label}, {len(reference)} port figures, the largest difference {worst[0]:.1f} ps"
          f"{where}, {arguments.tolerance_ps:.0f} ps allowed")
    for failure in failures[:20]:
        print(f"figures: FAIL {failure}")
    if len(failures) > 20:
        print(f"figures: FAIL and {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
