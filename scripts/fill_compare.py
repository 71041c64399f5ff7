#!/usr/bin/env python3
"""Compare a layout's timing without and with its metal fill, and judge the figures with fill.

Reads the tables of flow/fill_timing.tcl (timing_VARIANT_MODE_CORNER.tsv, VARIANT plain or filled), the report.json
of sign-off's timing checks on the layout without fill and on the model with its fill tied to VSS, the density
tables of scripts/metal_density.py and the project's clock-slew reports. Writes the tables as reStructuredText and
fails (exit 1) if, with fill:
- a worst setup or hold slack is negative, in any mode at any corner, by either timer;
- an SRAM clock lead lies outside its window at the slow corner without derates, as the clock report measures it;
- a pin is over its slew, capacitance or fanout limit;
- the project's clock-slew check does not pass;
or if the timing without fill lies more than --residual-ps from sign-off's, or sign-off's with fill more than that
from this timing's, since the difference would then not be the fill's alone.
"""

import argparse
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"fill compare: FAIL, {text}")


def read_table(path):
    """Read one table of flow/fill_timing.tcl."""
    if not os.path.isfile(path):
        sys.exit(f"fill compare: FAIL, {path} is missing")
    table = {"worst": {}, "endpoint": {}, "clock": {}, "lead": {}, "lead_nd": {}, "limit": {}, "clock_slew": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "worst" and len(fields) == 4:
                    table["worst"][fields[1]] = (float(fields[2]), fields[3])
                elif kind == "endpoint" and len(fields) == 6:
                    table["endpoint"][(fields[1], fields[3])] = (fields[2], float(fields[4]), fields[5])
                elif kind == "clock" and len(fields) == 6:
                    table["clock"][fields[1]] = tuple(float(value) for value in fields[3:6]) + (int(fields[2]),)
                elif kind in ("lead", "lead_nd") and len(fields) == 4:
                    table[kind][fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "limit" and len(fields) == 7:
                    table["limit"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]),
                                                 int(fields[6]))
                elif kind == "clock_slew" and len(fields) == 4:
                    table["clock_slew"] = (fields[2], float(fields[3]))
                else:
                    raise ValueError(kind)
            except ValueError:
                sys.exit(f"fill compare: FAIL, {path} line {number} is not understood: {line.strip()}")
    for check in CHECKS:
        if check not in table["worst"]:
            sys.exit(f"fill compare: FAIL, {path} gives no worst {check} slack")
    if not table["lead"] or not table["lead_nd"] or table["clock_slew"] is None or len(table["limit"]) != 3:
        sys.exit(f"fill compare: FAIL, {path} lacks leads, the clock slew or a limit")
    return table


def read_report(path):
    """Read the figures of a sign-off report."""
    if not os.path.isfile(path):
        sys.exit(f"fill compare: FAIL, {path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    checks = {name: check.get("status") for name, check in report.get("checks", {}).items()}
    return figures, checks, report.get("verdict")


def signoff_slack(figures, check, mode, corner, path):
    key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
    if key not in figures:
        sys.exit(f"fill compare: FAIL, {path} has no figure {key}")
    return figures[key]


def read_density(path):
    if not os.path.isfile(path):
        sys.exit(f"fill compare: FAIL, {path} is missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        for line in handle:
            row = dict(zip(header, line.strip().split(",")))
            rows[row["layer"]] = row
    for layer in LAYERS:
        if layer not in rows:
            sys.exit(f"fill compare: FAIL, {path} has no row for {layer}")
    return rows


def clock_slew_result(path):
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    summary = [line for line in lines if line.startswith("clock_slew: ")]
    return lines[-1] if lines else "", summary


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def ns(value):
    return f"{value:+.4f}"


def ps(value):
    return f"{value * 1000:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", required=True, help="the release's name, for the headings")
    parser.add_argument("--tables", required=True, help="folder of the timing tables")
    parser.add_argument("--reference", required=True, help="report.json of sign-off's timing without fill")
    parser.add_argument("--filled-signoff", required=True, help="report.json of sign-off's timing with the fill on VSS")
    parser.add_argument("--lead", type=float, nargs=2, required=True, metavar=("TARGET", "TOLERANCE"))
    parser.add_argument("--density", nargs=4, required=True, metavar=("BEFORE_800", "AFTER_800", "BEFORE_200", "AFTER_200"))
    parser.add_argument("--clock-slew", nargs=2, required=True, metavar=("PLAIN", "FILLED"),
                        help="clock_slew.rpt of the project's check without and with fill")
    parser.add_argument("--residual-ps", type=float, default=5.0)
    parser.add_argument("--out", required=True, help="the tables, in reStructuredText")
    arguments = parser.parse_args()
    failures = Failures()
    residual_ns = arguments.residual_ps / 1000.0

    tables = {(variant, mode, corner): read_table(os.path.join(arguments.tables, f"timing_{variant}_{mode}_{corner}.tsv"))
              for variant in ("plain", "filled") for mode in MODES for corner in CORNERS}
    reference, _, _ = read_report(arguments.reference)
    filled_signoff, filled_checks, filled_verdict = read_report(arguments.filled_signoff)
    out = [f"Timing and density of {arguments.release} without and with metal fill", ""]

    # Worst slack by mode and corner
    rows = []
    largest_residual = 0.0
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                signed = signoff_slack(reference, check, mode, corner, arguments.reference)
                plain = tables[("plain", mode, corner)]["worst"][check][0]
                filled = tables[("filled", mode, corner)]["worst"][check][0]
                signed_filled = signoff_slack(filled_signoff, check, mode, corner, arguments.filled_signoff)
                residual = plain - signed
                cross = filled - signed_filled
                largest_residual = max(largest_residual, abs(residual), abs(cross))
                rows.append([mode, corner, check, ns(signed), ns(plain), ps(residual), ns(filled), ns(signed_filled),
                             ps(filled - plain)])
                if abs(residual) > residual_ns:
                    failures.add(f"{mode} {corner} {check} slack without fill is {plain:+.4f} ns here and "
                                 f"{signed:+.4f} ns in sign-off, over {arguments.residual_ps:g} ps apart")
                if abs(cross) > residual_ns:
                    failures.add(f"{mode} {corner} {check} slack with fill is {filled:+.4f} ns here and "
                                 f"{signed_filled:+.4f} ns in sign-off, over {arguments.residual_ps:g} ps apart")
                for name, value in (("this timing", filled), ("sign-off", signed_filled)):
                    if value < 0:
                        failures.add(f"{mode} {corner} {check} slack with fill is {value:+.4f} ns by {name}, "
                                     f"at {tables[('filled', mode, corner)]['worst'][check][1]}")
    out += ["Worst slack (ns) by mode and corner", ""]
    out += table(["Mode", "Corner", "Check", "Sign-off, no fill", "No fill", "Residual (ps)", "Fill",
                  "Sign-off, fill", "Change (ps)"], rows)
    print(f"fill compare: {arguments.release}: largest difference between this timing and sign-off's "
          f"{largest_residual * 1000:.1f} ps")

    # Change by path group
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                plain = tables[("plain", mode, corner)]["endpoint"]
                filled = tables[("filled", mode, corner)]["endpoint"]
                groups = {}
                for key, (group, slack, _) in plain.items():
                    if key[0] != check:
                        continue
                    if key not in filled:
                        failures.add(f"{mode} {corner} {check} endpoint {key[1]} has no path with fill")
                        continue
                    groups.setdefault(group, []).append((slack, filled[key][1]))
                for group in sorted(groups):
                    pairs = groups[group]
                    changes = [after - before for before, after in pairs]
                    rows.append([mode, corner, check, group, str(len(pairs)), ns(min(p[0] for p in pairs)),
                                 ns(min(p[1] for p in pairs)), ps(sum(changes) / len(changes)), ps(min(changes))])
    out += ["Change by path group: worst slack (ns) and the mean and largest loss (ps) over the group's endpoints", ""]
    out += table(["Mode", "Corner", "Check", "Group", "Endpoints", "No fill", "Fill", "Mean change", "Largest loss"],
                 rows)

    # Ten paths whose slack changes most
    changes = []
    for mode in MODES:
        for corner in CORNERS:
            plain = tables[("plain", mode, corner)]["endpoint"]
            filled = tables[("filled", mode, corner)]["endpoint"]
            for key, (group, slack, start) in plain.items():
                if key in filled:
                    changes.append((filled[key][1] - slack, mode, corner, key[0], group, start, key[1], slack,
                                    filled[key][1]))
    changes.sort(key=lambda item: -abs(item[0]))
    rows = [[item[1], item[2], item[3], item[4], f"``{item[5]}``", f"``{item[6]}``", ns(item[7]), ns(item[8]),
             ps(item[0])] for item in changes[:10]]
    out += ["The ten paths whose slack changes most", ""]
    out += table(["Mode", "Corner", "Check", "Group", "Startpoint", "Endpoint", "No fill", "Fill", "Change (ps)"], rows)

    # Clock arrivals and skew
    rows = []
    for corner in CORNERS:
        for clock in sorted(tables[("plain", "func", corner)]["clock"]):
            before = tables[("plain", "func", corner)]["clock"][clock]
            after = tables[("filled", "func", corner)]["clock"].get(clock)
            if after is None:
                failures.add(f"clock {clock} has no arrivals with fill at {corner}")
                continue
            rows.append([corner, clock, str(before[3]), f"{before[1]:.4f}", f"{after[1]:.4f}",
                         f"{before[2] - before[0]:.4f}", f"{after[2] - after[0]:.4f}",
                         ps((after[2] - after[0]) - (before[2] - before[0]))])
    out += ["Clock arrival at the flops (ns), functional mode: mean, and skew as the spread from the earliest to the "
            "latest", ""]
    out += table(["Corner", "Clock", "Flops", "Mean, no fill", "Mean, fill", "Skew, no fill", "Skew, fill",
                  "Skew change (ps)"], rows)
    sign_skew = reference.get("clock_skew_ns")
    fill_skew = filled_signoff.get("clock_skew_ns")
    if sign_skew is None or fill_skew is None:
        failures.add("a sign-off report gives no clock_skew_ns")
    else:
        out += [f"Sign-off's clock skew figure: {sign_skew:.4f} ns without fill, {fill_skew:.4f} ns with fill; its "
                f"port skew figure: {reference.get('port_skew_ns', float('nan')):.4f} ns and "
                f"{filled_signoff.get('port_skew_ns', float('nan')):.4f} ns.", ""]

    # SRAM clock lead
    target, tolerance = arguments.lead
    rows = []
    for sram in sorted(tables[("plain", "func", "slow")]["lead_nd"]):
        before = tables[("plain", "func", "slow")]["lead_nd"][sram][1]
        after = tables[("filled", "func", "slow")]["lead_nd"].get(sram, (0.0, float("nan")))[1]
        fast_before = tables[("plain", "func", "fast")]["lead"][sram][1]
        fast_after = tables[("filled", "func", "fast")]["lead"].get(sram, (0.0, float("nan")))[1]
        verdict = "within" if abs(after - target) <= tolerance else "OUTSIDE"
        if verdict != "within":
            failures.add(f"SRAM {sram} leads by {after:.4f} ns with fill, outside {target:.2f} +- {tolerance:.2f} ns")
        rows.append([f"``{sram}``", f"{before:.4f}", f"{after:.4f}", ps(after - before), verdict, f"{fast_before:.4f}",
                     f"{fast_after:.4f}"])
    out += [f"SRAM clock lead (ns) against the mean arrival at the flops on clk: at the slow corner without derates, as "
            f"the clock report measures it, against {target:.2f} +- {tolerance:.2f} ns; and at the fast corner with "
            f"derates, for information", ""]
    out += table(["SRAM", "Slow, no fill", "Slow, fill", "Change (ps)", "Window", "Fast, no fill", "Fast, fill"], rows)

    # Slew, capacitance and fanout
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("max_slew", "max_capacitance", "max_fanout"):
                before = tables[("plain", mode, corner)]["limit"][check]
                after = tables[("filled", mode, corner)]["limit"][check]
                rows.append([mode, corner, check, f"``{after[0]}``", f"{after[1]:g}", f"{before[3]:.4f}",
                             f"{after[3]:.4f}", str(after[4])])
                if after[4] != 0:
                    failures.add(f"{after[4]} pins over their {check} limit with fill, {mode} {corner}")
            before = tables[("plain", mode, corner)]["clock_slew"]
            after = tables[("filled", mode, corner)]["clock_slew"]
            rows.append([mode, corner, "clock pin slew", f"``{after[0]}``", "0.5", f"{0.5 - before[1]:.4f}",
                         f"{0.5 - after[1]:.4f}", "-"])
    out += ["Worst slack to the slew (ns), capacitance (pF) and fanout limits of Liberty and the SDC, with fill, and the "
            "worst slew at the registers' and SRAMs' clock pins against the specification's 0.50 ns", ""]
    out += table(["Mode", "Corner", "Limit", "Worst pin with fill", "Limit value", "Slack, no fill", "Slack, fill",
                  "Pins over, fill"], rows)

    # The project's clock-slew check
    lines = []
    for name, path in zip(("without fill", "with fill"), arguments.clock_slew):
        result, summary = clock_slew_result(path)
        if result is None:
            failures.add(f"the clock-slew check {name}: {summary}")
            continue
        lines.append(f"The project's clock-slew check {name}: {result}")
        lines += [f"  {line}" for line in summary]
        if name == "with fill" and result != "Result: pass":
            failures.add(f"the clock-slew check with fill ends in '{result}'")
    out += ["::", ""] + [f"   {line}" for line in lines] + [""]

    # Sign-off's own verdict on the model with fill
    out += [f"Sign-off's timing checks on the model with the fill on VSS: {filled_verdict}, "
            + ", ".join(f"{name} {status}" for name, status in sorted(filled_checks.items()) if status) + ".", ""]
    if not filled_checks:
        failures.add(f"{arguments.filled_signoff} holds no check")
    for name, status in filled_checks.items():
        if status != "pass":
            failures.add(f"sign-off's {name} check on the model with fill is {status}")

    # Density
    rows = []
    for window, before_path, after_path in (("800", arguments.density[0], arguments.density[1]),
                                            ("200", arguments.density[2], arguments.density[3])):
        before = read_density(before_path)
        after = read_density(after_path)
        for layer in LAYERS:
            rows.append([layer, window, f"{float(before[layer]['block_pct']):.2f}",
                         f"{float(before[layer]['window_min_pct']):.2f} to {float(before[layer]['window_max_pct']):.2f}",
                         f"{float(after[layer]['block_pct']):.2f}",
                         f"{float(after[layer]['window_min_pct']):.2f} to {float(after[layer]['window_max_pct']):.2f}",
                         after[layer]["filler_shapes"]])
    out += ["Metal density (%) over the block and its windows, without and with fill", ""]
    out += table(["Layer", "Window (um)", "Block, no fill", "Windows, no fill", "Block, fill", "Windows, fill",
                  "Fill shapes"], rows)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"fill compare: {arguments.release}: tables in {arguments.out}")
    for mode in MODES:
        for corner in CORNERS:
            worst = {check: tables[("filled", mode, corner)]["worst"][check][0] for check in CHECKS}
            print(f"fill compare: {arguments.release} {mode} {corner} with fill: setup {worst['setup']:+.4f} ns, "
                  f"hold {worst['hold']:+.4f} ns")
    if failures.items:
        print(f"fill compare: {arguments.release}: FAIL, {len(failures.items)} findings")
        return 1
    print(f"fill compare: {arguments.release}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
