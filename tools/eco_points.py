#!/usr/bin/env python3
# Changed points from the equivalence report

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tools/eco_points.py REPORT.json POINTS.txt")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    comparison = report.get("comparison", {})
    differences = comparison.get("differences")
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        sys.exit(f"eco points: FAIL, verdict {report.get('verdict')}, exit {report.get('exit_code')}")
    if differences is None or comparison.get("differences_truncated") is not False:
        sys.exit("eco points: FAIL, the report does not list every difference")
    found = report.get("diagnosis", {}).get("failing_found")
    if found != len(differences) or report.get("diagnosis", {}).get("undecided") != 0:
        sys.exit(f"eco points: FAIL, {len(differences)} differences listed of {found}, or some undecided")
    with open(sys.argv[2], "w") as handle:
        handle.write("# Changed compare points, written by tools/eco_points.py from the equivalence report\n")
        for difference in differences:
            if difference["golden"].replace("/", ".") != difference["candidate"].replace("/", "."):
                sys.exit(f"eco points: FAIL, {difference['golden']} is paired with {difference['candidate']}")
            name, _, role = difference["golden"].rpartition(":")
            handle.write(f"{name} {role}\n")
    print(f"eco points: {len(differences)} changed points")


if __name__ == "__main__":
    main()
