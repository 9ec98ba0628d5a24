#!/usr/bin/env python3
"""Total resistance and capacitance of named nets in a SPEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", required=True, help="regular expression of the net names")
    args = parser.parse_args()
    pattern = re.compile(args.nets)
    names = {}
    found = {}
    net = None
    section = None
    with open(args.spef) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT") and words[1:] not in (["1", "PF"], ["1", "OHM"]):
                print(f"spef: unit {' '.join(words)} is not read")
                return 1
            if words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                net = name if pattern.fullmatch(name) else None
                if net is not None:
                    found[net] = [0.0, float(words[2])]
                section = None
            elif net is None:
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1]
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
            elif section == "*RES":
                found[net][0] += float(words[3])
    if not found:
        print(f"spef: no net matches {args.nets}")
        return 1
    for name in sorted(found):
        resistance, capacitance = found[name]
        print(f"spef: {name:34s} {resistance:8.1f} ohm {capacitance * 1000:7.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
