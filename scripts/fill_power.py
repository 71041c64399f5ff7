#!/usr/bin/env python3
"""Power and IR drop with metal fill"""

import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+)")
RAILS = ("VDD", "VSS")
PARTS = (("switching_power_mw", "Switching"), ("internal_power_mw", "Internal"), ("leakage_power_mw", "Leakage"),
         ("power_mw", "Total"))
failures = []


def fail(message):
    print(f"fill power: FAIL {message}")
    failures.append(message)


def load(path, label, judged_rails):
    """Read one run's power figures and the drop of each judged rail."""
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "power" not in checks or "ir" not in checks:
        raise SystemExit(f"fill power: FAIL {path} has no power or ir check")
    power = checks["power"]
    if power.get("status") != "pass":
        fail(f"{label}: the power check ended {power.get('status')}")
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    for name in [part for part, _ in PARTS] + ["workload_energy_nj", "workload_ns"]:
        if name not in figures:
            raise SystemExit(f"fill power: FAIL {path} has no figure {name}")
    drops = {}
    items = {item["name"]: item for item in checks["ir"].get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise SystemExit(f"fill power: FAIL {path} has no drop item for {rail}")
        if rail in judged_rails:
            match = DROP.match(item.get("text", ""))
            if item.get("status") != "pass" or not match:
                fail(f"{label}: drop on {rail} is {item.get('status')}: {item.get('text')}")
                continue
            drops[rail] = (float(match.group(1)), float(match.group(2)), match.group(3))
        elif not (item.get("status") == "error" and "gave no verdict" in item.get("text", "")):
            # The rail that carries the fill is in pieces, and only that verdict is expected of it
            fail(f"{label}: {rail} carries the fill, so no verdict was expected, but it is {item.get('status')}: "
                 f"{item.get('text')}")
    print(f"fill power: {label}: {figures['power_mw']:.2f} mW, drop "
          + ", ".join(f"{rail} {drops[rail][0]:.4f} %" for rail in sorted(drops)))
    return figures, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--plain", required=True, help="report of the layout without fill")
    parser.add_argument("--vss", required=True, help="report of the model with the fill tied to VSS")
    parser.add_argument("--vdd", required=True, help="report of the model with the fill tied to VDD")
    parser.add_argument("--power-goal", type=float, required=True, help="mW")
    parser.add_argument("--drop-goal", type=float, required=True, help="percent of the supply on each rail")
    parser.add_argument("--compare", nargs=2, metavar=("LABEL", "REPORT"),
                        help="another release's model with the fill tied to VSS, whose power with fill this one must "
                             "not exceed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the three runs
    plain, plain_drops = load(args.plain, "without fill", RAILS)
    vss, vss_drops = load(args.vss, "fill tied to VSS", ("VDD",))
    vdd, vdd_drops = load(args.vdd, "fill tied to VDD", ("VSS",))

    # Check that both models give the same power
    # Either rail is an AC ground to the extraction, so the two models must agree.
    if abs(vss["power_mw"] - vdd["power_mw"]) > 0.005:
        fail(f"the two models of the fill differ in power: {vss['power_mw']:.3f} mW tied to VSS, "
             f"{vdd['power_mw']:.3f} mW tied to VDD")
    if vss["workload_ns"] != plain["workload_ns"] or vdd["workload_ns"] != plain["workload_ns"]:
        fail("the workload's length differs between the runs")
    filled = vss
    filled_drops = {"VDD": vss_drops.get("VDD"), "VSS": vdd_drops.get("VSS")}

    # Judge the figures with fill against the goals
    if filled["power_mw"] > args.power_goal:
        fail(f"power with fill is {filled['power_mw']:.2f} mW, over the goal of {args.power_goal:.2f} mW")
    for rail, drop in filled_drops.items():
        if drop is not None and drop[0] > args.drop_goal:
            fail(f"drop on {rail} with fill is {drop[0]:.4f} %, over the block's share of {args.drop_goal} %")
    compare = None
    if args.compare:
        label, path = args.compare
        compare_figures, _ = load(path, f"{label}, fill tied to VSS", ("VDD",))
        compare = (label, compare_figures["power_mw"], compare_figures["workload_energy_nj"])
        if filled["power_mw"] > compare[1]:
            fail(f"power with fill is {filled['power_mw']:.2f} mW, over {label}'s {compare[1]:.2f} mW with fill")

    # Write the table
    def row(name, before, after, unit, places):
        change = after - before
        percent = f"{100.0 * change / before:+.1f} %" if before else "-"
        return (f"   * - {name}\n     - {before:.{places}f} {unit}\n     - {after:.{places}f} {unit}\n"
                f"     - {change:+.{places}f} {unit}\n     - {percent}\n")

    lines = [f"Power and IR drop with metal fill, {args.release}\n", "=" * 60 + "\n", "\n",
             "Written by scripts/fill_power.py from sign-off's power and ir checks on the layout without fill and on "
             "the models with the fill tied to VSS and to VDD. Each rail's drop with fill is read from the model whose "
             "fill is tied to the other rail.\n", "\n",
             ".. list-table::\n", "   :header-rows: 1\n", "\n",
             "   * - Figure\n     - Without fill\n     - With fill\n     - Change\n     - Change, %\n"]
    for name, label in PARTS:
        lines.append(row(f"{label} power", plain[name], filled[name], "mW", 3 if name == "leakage_power_mw" else 2))
    lines.append(row("Workload energy", plain["workload_energy_nj"] / 1000.0, filled["workload_energy_nj"] / 1000.0,
                     "uJ", 2))
    for rail in RAILS:
        before = plain_drops.get(rail)
        after = filled_drops.get(rail)
        if before and after:
            lines.append(row(f"Static drop, {rail}", before[0], after[0], "%", 4))
    lines.append("\n")
    drops = [drop[0] for drop in filled_drops.values() if drop]
    lines.append(f"Goals: power at most {args.power_goal:.2f} mW, static drop at most {args.drop_goal} % on each "
                 f"rail. With fill: {filled['power_mw']:.2f} mW, drop at most "
                 f"{max(drops) if drops else float('nan'):.4f} %.\n")
    if compare:
        lines.append(f"\nAgainst {compare[0]} with fill: {compare[1]:.2f} mW and {compare[2] / 1000.0:.2f} uJ, "
                     f"so this release's power with fill is {filled['power_mw'] - compare[1]:+.2f} mW from it.\n")
    verdict = "PASS" if not failures else f"FAIL, {len(failures)} findings"
    lines.append(f"\nResult: {verdict}.\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"fill power: {args.release}: {args.out}, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
