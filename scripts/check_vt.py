#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist, against the specification's cap."""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_netlists

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def level_mix(modules, top, macros):
    """Cells of each flavour in the top module and the modules it instantiates, macros left out."""
    counts = Counter()
    unknown = []

    def visit(module, copies):
        for instance in module.instances:
            if instance.cell in modules:
                visit(modules[instance.cell], copies)
                continue
            if instance.cell in macros:
                continue
            match = CELL.search(instance.cell)
            if not match:
                unknown.append(f"{instance.name} ({instance.cell})")
                continue
            if PHYSICAL.match(instance.cell):
                counts["physical"] += copies
                continue
            counts[match.group(1)] += copies

    visit(modules[top], 1)
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--macro", action="append", default=[], help="a hardened block's cell, not counted")
    parser.add_argument("netlists", nargs="+", metavar="TOP=NETLIST")
    args = parser.parse_args()

    misses = 0
    for entry in args.netlists:
        top, _, path = entry.partition("=")
        try:
            modules = read_netlists([path])
            if top not in modules:
                raise NetlistError(f"{path}: no module {top}")
            counts, unknown = level_mix(modules, top, set(args.macro))
        except (OSError, NetlistError) as error:
            print(f"vt: cannot read {path}: {error}")
            misses += 1
            continue
        if unknown:
            print(f"vt: {path}: {len(unknown)} cells of no known flavour, first {unknown[0]}")
            misses += 1
            continue
        total = counts["L"] + counts["R"] + counts["SL"]
        if total == 0:
            print(f"vt: {path}: no cells")
            misses += 1
            continue
        share = 100.0 * counts["SL"] / total
        verdict = "pass" if share <= args.limit else "FAIL"
        print(f"vt: {top} {path}: {total} cells, LVT {100.0 * counts['L'] / total:.1f}%, "
              f"RVT {100.0 * counts['R'] / total:.1f}%, SLVT {share:.1f}% (limit {args.limit:g}%), "
              f"{counts['physical']} taps and fill not counted: {verdict}")
        if share > args.limit:
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
