#!/usr/bin/env python3
"""Capacitance of the filled parasitics"""

import argparse
import hashlib
import re
import sys

from fill_nets import read_spef


def header(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                break
            match = re.match(r"^\*(DESIGN|DIVIDER|C_UNIT)\s+(.*?)\s*$", line)
            if match:
                fields[match.group(1)] = match.group(2)
    return fields


def body(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released SPEF of the corner")
    parser.add_argument("plain", help="SPEF of the same extraction as the filled one, without fill")
    parser.add_argument("filled", help="filled SPEF of the corner")
    arguments = parser.parse_args()
    paths = {"released": arguments.released, "plain": arguments.plain, "filled": arguments.filled}
    failures = []

    # Check the design and the corner's scaling of each file
    headers = {role: header(path) for role, path in paths.items()}
    for role, fields in headers.items():
        if fields.get("DESIGN") != '"pka"' or "C_UNIT" not in fields or "DIVIDER" not in fields:
            failures.append(f"{paths[role]} has no *DESIGN \"pka\", *C_UNIT or *DIVIDER line")
    units = {role: fields.get("C_UNIT") for role, fields in headers.items()}
    if len(set(units.values())) != 1:
        failures.append(f"the files scale their capacitance differently ({', '.join(f'{r} {u}' for r, u in units.items())})")
    if failures:
        for failure in failures:
            print(f"fill views: FAIL {failure}")
        return 1
    print(f"fill views: {paths['filled']}, *C_UNIT {units['filled']}, *DIVIDER {headers['filled']['DIVIDER']}, "
          f"the released file's *DIVIDER {headers['released']['DIVIDER']}")

    # Check that the files hold the same nets
    nets = {role: read_spef(path) for role, path in paths.items()}
    for role in ("released", "plain"):
        apart = sorted(set(nets[role]) ^ set(nets["filled"]))
        if apart:
            failures.append(f"{len(apart)} nets lie in only one of {paths[role]} and {paths['filled']}, such as "
                            f"{apart[0]}")

    # Check that the released file is the extraction without fill
    # Both come from the same extractor, rules and DEF, so only the date of writing may differ, and the views with
    # and without fill then differ by the fill alone.
    if body(paths["released"]) != body(paths["plain"]):
        failures.append(f"{paths['released']} and {paths['plain']} differ beyond their *DATE line")
    else:
        print(f"fill views: {paths['released']} equals {paths['plain']} but for its *DATE line")

    # Compare the total capacitance
    # The fill must add to the extraction without it, which the same extractor made from the same layout.
    totals = {role: sum(net["total"] for net in values.values()) / 1000.0 for role, values in nets.items()}
    print(f"fill views: {len(nets['filled'])} nets, {totals['filled']:.2f} pF with fill, {totals['plain']:.2f} pF "
          f"without it ({100.0 * (totals['filled'] / totals['plain'] - 1.0):+.1f} %), {totals['released']:.2f} pF "
          f"in the released file ({100.0 * (totals['filled'] / totals['released'] - 1.0):+.1f} %)")
    if totals["filled"] <= totals["plain"]:
        failures.append(f"the fill adds no capacitance, {totals['plain']:.2f} pF without it and "
                        f"{totals['filled']:.2f} pF with it")
    for failure in failures:
        print(f"fill views: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
