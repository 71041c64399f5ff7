#!/usr/bin/env python3
# Abstract comparison

import argparse
import re
import sys

ANTENNA = re.compile(r"^ANTENNA\w*\b")


def read_abstract(path):
    # Split a LEF into its macro's header lines, its pins and its obstructions
    header, pins, obstructions, order = [], {}, 0, []
    macro, pin, in_obs = None, None, False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "MACRO":
                if macro is not None:
                    sys.exit(f"lef compare: FAIL, {path} holds more than one macro")
                macro = words[1]
                continue
            if macro is None:
                continue
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                else:
                    obstructions += 1
                continue
            if pin is not None:
                if words == ["END", pin]:
                    pin = None
                elif not ANTENNA.match(line):
                    pins[pin].append(" ".join(words))
                continue
            if words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    sys.exit(f"lef compare: FAIL, pin {pin} twice in {path}")
                pins[pin] = []
                order.append(pin)
            elif words[0] == "OBS":
                in_obs = True
            elif words == ["END", macro]:
                macro = None
                break
            else:
                header.append(" ".join(words))
    if not pins:
        sys.exit(f"lef compare: FAIL, no pins in {path}")
    if macro is not None or pin is not None or in_obs:
        sys.exit(f"lef compare: FAIL, {path} ends inside a macro, pin or obstruction")
    return header, pins, obstructions, order


def main():
    parser = argparse.ArgumentParser(description="Compare two abstracts of one block, apart from obstructions and "
                                                 "antenna data")
    parser.add_argument("reference", help="LEF of the released block")
    parser.add_argument("candidate", help="LEF that must fit the same slot")
    args = parser.parse_args()

    print(f"lef compare: {args.candidate} against {args.reference}", flush=True)
    ref_header, ref_pins, ref_obs, ref_order = read_abstract(args.reference)
    new_header, new_pins, new_obs, new_order = read_abstract(args.candidate)
    faults = []

    # Compare the macro's size, class, origin and site
    for line in sorted(set(ref_header) ^ set(new_header)):
        side = "reference" if line in ref_header else "candidate"
        faults.append(f"macro line only in the {side}: {line}")

    # Compare each pin's direction, use, layers and shapes
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} missing from the candidate")
        elif name not in ref_pins:
            faults.append(f"pin {name} not in the reference")
        elif ref_pins[name] != new_pins[name]:
            removed = [line for line in ref_pins[name] if line not in new_pins[name]]
            added = [line for line in new_pins[name] if line not in ref_pins[name]]
            faults.append(f"pin {name} differs: reference has {removed[:2]}, candidate has {added[:2]}")
    shared = [name for name in new_order if name in ref_pins]
    if shared != [name for name in ref_order if name in new_pins]:
        print("lef compare: the pins are listed in another order, which a LEF reader ignores")

    print(f"lef compare: {len(ref_pins)} and {len(new_pins)} pins, {ref_obs} and {new_obs} obstruction lines, "
          "antenna lines left out")
    for fault in faults[:20]:
        print(f"lef compare: FAIL {fault}")
    if faults:
        print(f"lef compare: FAIL, {len(faults)} differences beyond obstructions and antenna data")
        sys.exit(1)
    print("lef compare: pass, the abstracts differ at most in obstructions and antenna data")


if __name__ == "__main__":
    main()
