#!/usr/bin/env python3
"""Shift of a model's port figures"""

import argparse
import statistics
import sys

from compare_figures import read_figures

# A figure that moves this way lets the chip close a check that the reference misses. An input's setup figure is the
# latest arrival that meets setup and its hold figure the earliest that meets hold, and an output's late and early
# figures are its latest and earliest arrivals.
OPTIMISTIC = {"setup": (1, "setup"), "hold": (-1, "hold"), "late": (-1, "setup"), "early": (1, "hold")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="figures taken as right")
    parser.add_argument("model", help="figures of the model")
    parser.add_argument("--label", required=True, help="name of the comparison in the messages")
    parser.add_argument("--bound-ps", type=float, default=5.0, help="shift counted as a miss")
    arguments = parser.parse_args()
    reference = read_figures(arguments.reference)
    model = read_figures(arguments.model)
    if set(reference) != set(model):
        apart = sorted(set(reference) ^ set(model))
        print(f"shift: FAIL {arguments.label}: {len(apart)} figures lie in one file only, such as {' '.join(apart[0])}")
        return 1

    # Measure each figure's shift and its side
    shifts = []
    optimistic = {"setup": 0, "hold": 0}
    for key in sorted(reference):
        port, clock, check = key
        if check not in OPTIMISTIC:
            print(f"shift: FAIL {arguments.label}: {port} on {clock} has no known check '{check}'")
            return 1
        sign, side = OPTIMISTIC[check]
        shift = (model[key] - reference[key]) * 1000.0
        shifts.append((abs(shift), key, shift * sign > 0, side))
        if shift * sign > arguments.bound_ps:
            optimistic[side] += 1

    # Report the largest and the median
    largest, (port, clock, check), ahead, side = max(shifts)
    median = statistics.median(size for size, *_ in shifts)
    verdict = f"optimistic for the chip's {side} check" if ahead else f"pessimistic for the chip's {side} check"
    if largest == 0.0:
        verdict = "equal"
    print(f"shift: {arguments.label}: {len(shifts)} figures, the largest {largest:.1f} ps ({port} {check} on {clock},"
          f" {model[(port, clock, check)]:.4f} ns in the model and {reference[(port, clock, check)]:.4f} ns as "
          f"reference, {verdict}), median {median:.1f} ps, optimistic by over {arguments.bound_ps:.0f} ps for setup "
          f"at {optimistic['setup']} and for hold at {optimistic['hold']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
