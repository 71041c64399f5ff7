#!/usr/bin/env python3
"""Ground and coupling capacitance of named nets in two extractions of one layout, without and with its fill.

Reads two SPEF files of flow/fill_parasitics.tcl (as extracted, before any corner's scaling) and picks, from the
first, the clock tree net, the quotient register's output net and the SRAM data net with the most capacitance, and
the net whose capacitance grows most. Prints and writes a reStructuredText table of each net's ground, coupling and
total capacitance in both, and the totals over every net. Exits 1 if a net is missing from either file, or if the
fill adds no capacitance at all, which would mean that the extraction did not see it.
"""

import argparse
import re
import sys

SRAM_DATA_PIN = re.compile(r"u_macro:A_D(IN|OUT)\[\d+\]$")
QUOTIENT_OUTPUT = re.compile(r"^u_quotient/q_digit\\\[\d+\\\]\\\$_DFF_P_:Q$")


def read_spef(path):
    """Each net's total, ground and coupling capacitance in fF, and its driver and load pins."""
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line == "*NAME_MAP":
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = {"total": float(fields[2]) * scale, "ground": 0.0, "coupling": 0.0, "pins": [],
                             "driver": None}
                section = None
            elif line == "*CONN":
                section = "conn"
            elif line == "*CAP":
                section = "cap"
            elif line in ("*RES", "*END"):
                section = None
            elif section == "names" and re.match(r"^\*\d+\s+\S", line):
                key, name = line.split(None, 1)
                names[key] = name
            elif section == "names":
                section = None
            elif section == "conn" and line.startswith("*I"):
                fields = line.split()
                key, pin = fields[1].split(":", 1) if fields[1].count(":") else (fields[1], "")
                pin_name = f"{names.get(key, key)}:{pin}"
                nets[net]["pins"].append(pin_name)
                if fields[2] == "O":
                    nets[net]["driver"] = pin_name
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    nets[net]["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    nets[net]["coupling"] += float(fields[3]) * scale
                else:
                    sys.exit(f"fill nets: FAIL, {path}: unread capacitance line '{line}'")
    if scale is None or not nets:
        sys.exit(f"fill nets: FAIL, {path} has no *C_UNIT or no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("plain", help="SPEF without fill")
    parser.add_argument("filled", help="SPEF with the fill tied to VSS")
    parser.add_argument("--out", required=True, help="the table, in reStructuredText")
    arguments = parser.parse_args()
    plain = read_spef(arguments.plain)
    filled = read_spef(arguments.filled)

    def largest(candidates):
        return max(candidates, key=lambda name: plain[name]["total"]) if candidates else None

    picks = [
        ("clock tree net with the most capacitance", largest([name for name in plain if name.startswith("clknet_")])),
        ("quotient register output with the most capacitance",
         largest([name for name, net in plain.items() if net["driver"] and QUOTIENT_OUTPUT.match(net["driver"])])),
        ("SRAM data net with the most capacitance",
         largest([name for name, net in plain.items() if any(SRAM_DATA_PIN.search(pin) for pin in net["pins"])])),
        ("net whose capacitance grows most",
         max((name for name in plain if name in filled), key=lambda name: filled[name]["total"] - plain[name]["total"])),
    ]
    failed = False
    rows = []
    for role, name in picks:
        if name is None or name not in filled:
            print(f"fill nets: FAIL, no {role} in both files")
            failed = True
            continue
        before, after = plain[name], filled[name]
        rows.append([role, f"``{name}``", f"{before['ground']:.2f}", f"{after['ground']:.2f}",
                     f"{before['coupling']:.2f}", f"{after['coupling']:.2f}", f"{before['total']:.2f}",
                     f"{after['total']:.2f}", f"{100.0 * (after['total'] / before['total'] - 1.0):+.1f}"])
        print(f"fill nets: {role}: {name}, total {before['total']:.2f} fF without fill and {after['total']:.2f} fF "
              f"with it")
    total_before = sum(net["total"] for net in plain.values())
    total_after = sum(net["total"] for name, net in filled.items() if name in plain)
    missing = sorted(set(plain) ^ set(filled))
    if missing:
        print(f"fill nets: FAIL, {len(missing)} nets are in one file only, such as {missing[0]}")
        failed = True
    if total_after <= total_before:
        print(f"fill nets: FAIL, the fill adds no capacitance ({total_before:.1f} fF without it, {total_after:.1f} fF "
              "with it), so the extraction did not see it")
        failed = True
    rows.append(["every net", f"{len(plain)} nets", f"{sum(n['ground'] for n in plain.values()):.1f}",
                 f"{sum(n['ground'] for n in filled.values()):.1f}", f"{sum(n['coupling'] for n in plain.values()):.1f}",
                 f"{sum(n['coupling'] for n in filled.values()):.1f}", f"{total_before:.1f}", f"{total_after:.1f}",
                 f"{100.0 * (total_after / total_before - 1.0):+.1f}"])
    print(f"fill nets: every net, {total_before / 1000:.2f} pF without fill and {total_after / 1000:.2f} pF with it")

    header = ["Net", "Name", "Ground, no fill", "Ground, fill", "Coupling, no fill", "Coupling, fill",
              "Total, no fill", "Total, fill", "Change (%)"]
    cells = [header] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Capacitance (fF) of named nets, as extracted (before the corners' scaling), without and with the fill "
             "tied to VSS", "", rule, "  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    if failed:
        return 1
    print(f"fill nets: tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
