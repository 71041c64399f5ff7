#!/usr/bin/env python3
# Splice routed nets into a placed DEF

import argparse
import re
import sys


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        return None, None
    return match, int(match.group(1))


def entries(body):
    found = {}
    for block in re.findall(r"^    - .*?;\n", body, re.S | re.M):
        found[block.split()[1]] = block
    return found


def main():
    parser = argparse.ArgumentParser(description="Take the wiring of new nets from a scratch DEF into a placed DEF")
    parser.add_argument("placed", help="placed DEF with every start wire and the new nets unrouted")
    parser.add_argument("routed", help="scratch DEF whose regular nets are the new nets, routed")
    parser.add_argument("out")
    names = parser.add_mutually_exclusive_group(required=True)
    names.add_argument("--nets", help="pattern of the new nets' names")
    names.add_argument("--net-list", help="file of the changed nets' names, one a line")
    args = parser.parse_args()

    with open(args.placed) as handle:
        placed = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    if args.net_list:
        with open(args.net_list) as handle:
            listed = [line.strip() for line in handle if line.strip()]
        if not listed:
            print(f"def splice: FAIL, {args.net_list} names no net")
            return 1
        # The database gives bus bits escaped, as the DEF does, and a new net may come without the escapes
        defined = [re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) for name in listed]
        pattern = re.compile("|".join(re.escape(name) for name in defined))
    else:
        pattern = re.compile(args.nets)

    # Both must define the same vias
    placed_vias, _ = sections(placed, "VIAS")
    routed_vias, _ = sections(routed, "VIAS")
    if (placed_vias and placed_vias.group(0)) != (routed_vias and routed_vias.group(0)):
        print("def splice: FAIL, the scratch DEF defines other vias than the placed DEF")
        return 1

    placed_nets, count = sections(placed, "NETS")
    routed_nets, _ = sections(routed, "NETS")
    if not placed_nets or not routed_nets:
        print("def splice: FAIL, a DEF has no NETS section")
        return 1
    old = entries(placed_nets.group(2))
    new = entries(routed_nets.group(2))
    held = [name for name, block in new.items() if not pattern.fullmatch(name) and "+ ROUTED" in block]
    if held:
        print(f"def splice: FAIL, the scratch DEF routes {len(held)} nets that are not new, first {held[0]}")
        return 1
    new = {name: block for name, block in new.items() if pattern.fullmatch(name)}
    if len(old) != count:
        print(f"def splice: FAIL, read {len(old)} nets of the {count} that {args.placed} declares")
        return 1

    # Only new nets may be replaced, each unrouted before and routed after
    wanted = sorted(name for name in old if pattern.fullmatch(name))
    if sorted(new) != wanted:
        print(f"def splice: FAIL, the scratch DEF has {len(new)} new nets, the placed DEF {len(wanted)}")
        return 1
    for name in wanted:
        if "+ ROUTED" in old[name]:
            print(f"def splice: FAIL, {name} is already routed in {args.placed}")
            return 1
        if "+ ROUTED" not in new[name]:
            print(f"def splice: FAIL, {name} is not routed in {args.routed}")
            return 1
        if re.findall(r"\( (\S+) (\S+) \)", old[name].split("+")[0]) != \
                re.findall(r"\( (\S+) (\S+) \)", new[name].split("+")[0]):
            print(f"def splice: FAIL, {name} has other pins in the two DEFs")
            return 1

    body = "".join(new[name] if name in new else block for name, block in old.items())
    spliced = placed[:placed_nets.start(2)] + body + placed[placed_nets.end(2):]
    with open(args.out, "w") as handle:
        handle.write(spliced)
    print(f"def splice: {len(wanted)} new nets routed into {args.out}, {count - len(wanted)} nets as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
