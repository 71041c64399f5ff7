#!/usr/bin/env python3
# Release difference verdict over all seeds

import argparse
import re
import sys
from pathlib import Path

STATES = ["FLUSH", "ERASE", "SETTLE", "IDLE", "MULTIPLY", "DRAIN", "WAIT", "PASS", "SUBTRACT"]


def tally(line):
    pairs = re.findall(r"(\w+) (\d+)", line.split("by state:", 1)[1])
    return {name: int(count) for name, count in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--seeds", required=True, nargs="+")
    args = parser.parse_args()

    clk_cycles = 0
    pclk_cycles = 0
    aborts = {name: 0 for name in STATES}
    resets = {name: 0 for name in STATES}
    failed = []
    for seed in args.seeds:
        path = args.dir / f"seed_{seed}.log"
        if not path.is_file():
            print(f"release-diff: seed {seed} has no log {path}")
            failed.append(seed)
            continue
        text = path.read_text()

        # Take the pass line and the tallies, or show why the seed failed
        verdict = re.search(rf"^release-diff: seed {seed} pass, (\d+) clk and (\d+) pclk cycles equal$", text, re.M)
        abort_line = re.search(rf"^release-diff: seed {seed} aborts by state:.*$", text, re.M)
        reset_line = re.search(rf"^release-diff: seed {seed} rst_n by state:.*$", text, re.M)
        if not verdict or not abort_line or not reset_line or "FAIL" in text:
            failed.append(seed)
            shown = [line for line in text.splitlines() if line.startswith("release-diff:")
                     and ("FAIL" in line or "difference" in line or "against" in line or "engine state" in line)]
            for line in shown or [f"release-diff: seed {seed} ends without a verdict: {line}"
                                  for line in text.splitlines()[-5:]]:
                print(line)
            continue
        clk_cycles += int(verdict.group(1))
        pclk_cycles += int(verdict.group(2))
        for name, count in tally(abort_line.group(0)).items():
            aborts[name] += count
        for name, count in tally(reset_line.group(0)).items():
            resets[name] += count

    print("release-diff: aborts by engine state over the seeds: "
          + ", ".join(f"{name} {aborts[name]}" for name in STATES))
    print("release-diff: rst_n by engine state over the seeds: "
          + ", ".join(f"{name} {resets[name]}" for name in STATES))
    if failed:
        print(f"release-diff: FAIL, {len(failed)} of {len(args.seeds)} seeds differ or did not finish: "
              + " ".join(failed))
        return 1

    # An engine state that no abort reached leaves the check short of its aim
    missed = [name for name in STATES if aborts[name] == 0]
    if missed:
        print(f"release-diff: FAIL, no abort reached {' '.join(missed)} over the seeds")
        return 1
    print(f"release-diff: {clk_cycles} clk and {pclk_cycles} pclk cycles compared")
    print(f"release-diff: pass, {clk_cycles} cycles equal over {len(args.seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
