#!/usr/bin/env python3
# Release RTL with renamed modules

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"release rtl: FAIL, cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Read the file list and sources of the release
    files = json.loads(show(args.commit, "design.json"))["files"]
    sources = {path: show(args.commit, path) for path in files}
    print(f"release rtl: {len(files)} files at {args.commit}")

    # Collect the modules that the release declares
    declared = re.compile(r"^\s*module\s+(\w+)", re.M)
    modules = []
    for path, text in sources.items():
        modules += declared.findall(strip_comments(text))
    if not modules or len(set(modules)) != len(modules):
        raise SystemExit(f"release rtl: FAIL, unexpected module declarations {modules}")
    top = json.loads(show(args.commit, "design.json"))["top"]
    if top not in modules:
        raise SystemExit(f"release rtl: FAIL, top {top} is not declared")

    # Rename every whole-word use of a declared module
    # Kit cells and the SRAM macro are not declared in the RTL, so they keep their names.
    renamed = {}
    declarations = {name: 0 for name in modules}
    uses = {name: 0 for name in modules}
    for path, text in sources.items():
        for name in modules:
            code = strip_comments(text)
            declarations[name] += len(re.findall(rf"^\s*module\s+{name}\b", code, re.M))
            uses[name] += len(re.findall(rf"^\s*{name}\b\s*(#|\w)", code, re.M))
            text = re.sub(rf"\b{name}\b", args.prefix + name, text)
        renamed[path] = text

    # Fail on a rename that matched nothing
    failed = False
    for name in modules:
        if declarations[name] != 1:
            print(f"release rtl: FAIL, module {name} is declared {declarations[name]} times")
            failed = True
        if name != top and uses[name] == 0:
            print(f"release rtl: FAIL, module {name} is never instantiated")
            failed = True
    for path, text in renamed.items():
        left = [name for name in modules if re.search(rf"(?<!{args.prefix})\b{name}\b", strip_comments(text))]
        if left:
            print(f"release rtl: FAIL, {path} still names {' '.join(left)}")
            failed = True
    if failed:
        sys.exit(1)

    # Write the copies and their file list
    args.out.mkdir(parents=True, exist_ok=True)
    listed = []
    for path, text in renamed.items():
        target = args.out / (args.prefix + Path(path).name)
        target.write_text(text)
        listed.append(str(target))
    (args.out / "sources.f").write_text("\n".join(listed) + "\n")
    for name in modules:
        print(f"release rtl: {name} -> {args.prefix}{name}, {uses[name]} instances")
    print(f"release rtl: wrote {len(listed)} files to {args.out}")


if __name__ == "__main__":
    main()
