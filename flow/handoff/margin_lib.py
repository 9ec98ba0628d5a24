#!/usr/bin/env python3
"""Makes a timing model pessimistic where it is not: reads the model's port slack against sign-off's
timing of the routed block (one line a port: port, block and model setup slack, block and model hold
slack, in ps) and shifts the port's arcs so that the model gives no port more slack on either side.

An input's setup and hold constraints grow by the excess on their side. An output has one delay table
for both sides, and a longer delay takes setup slack and gives hold slack, so its delay moves by an
amount that leaves both sides at or below the block's; where no amount does, the port is reported and
the script fails. Every shift carries MARGIN ps more, which covers the rounding of the tables to
0.01 ps. A delay's shift is divided by the cell derate of its side, late for setup and early for hold,
and its effect on the other side is taken at that side's derate, since the timer scales the tables by
them.

Usage: margin_lib.py --lib RAW.lib --slack RAW.slack --sdc CONSTRAINTS.sdc --out MODEL.lib [--margin 0.02]
"""

import argparse
import math
import re
import sys


def read_slack(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise SystemExit(f"margin_lib: unreadable line in {path}: {line.strip()}")
            values = []
            for word in words[1:]:
                try:
                    values.append(float(word))
                except ValueError:
                    raise SystemExit(f"margin_lib: unreadable slack in {path}: {line.strip()}")
            ports[words[0]] = values
    if not ports:
        raise SystemExit(f"margin_lib: no port in {path}")
    return ports


def excess(block, model):
    """The model's extra slack in ps, or None where a side is not timed (infinite on both)."""
    if math.isinf(block) or math.isinf(model):
        return None
    return model - block


def up(value):
    return math.ceil(value * 100.0 - 1e-9) / 100.0


def derates(path):
    """The early and late cell derates of a constraints file, 1.0 where it sets none."""
    found = {"early": 1.0, "late": 1.0}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found["early"], found["late"]


def plan(ports, directions, margin, early, late):
    """{port: {kind: shift}} with kind setup, hold or delay, and a list of ports that cannot be met."""
    shifts = {}
    impossible = []
    for port, (block_max, model_max, block_min, model_min) in ports.items():
        if port not in directions:
            raise SystemExit(f"margin_lib: port {port} is not a pin of the model")
        over_max = excess(block_max, model_max)
        over_min = excess(block_min, model_min)
        if directions[port] == "input":
            if over_max is not None and over_max > 0:
                shifts.setdefault(port, {})["setup"] = up(over_max + margin)
            if over_min is not None and over_min > 0:
                shifts.setdefault(port, {})["hold"] = up(over_min + margin)
            continue
        # an output: a delay longer by d gives d less setup slack and d more hold slack, so d must lie
        # between the setup excess and the hold excess's negative, each with the margin
        if not ((over_max or 0) > 0 or (over_min or 0) > 0):
            continue
        # the timer scales the delay by the late derate for setup and by the early one for hold
        if (over_max or 0) > 0:
            shift = up((over_max + margin) / late)
            if over_min is not None and over_min + early * shift > -margin / 2:
                impossible.append(port)
                continue
        else:
            shift = -up((over_min + margin) / early)
            if over_max is not None and over_max - late * shift > -margin / 2:
                impossible.append(port)
                continue
        shifts.setdefault(port, {})["delay"] = shift
    return shifts, impossible


TABLES = {"cell_rise": "delay", "cell_fall": "delay", "rise_constraint": None, "fall_constraint": None}


def shift_values(text, amount):
    def one(match):
        return "%.2f" % (float(match.group(0)) + amount)
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", one, text)


def rewrite(lines, shifts):
    """The library's lines with the tables of each planned port shifted; counts of shifted tables."""
    out = []
    pin = None
    kind = None
    table = None
    depth = 0
    pin_depth = None
    counts = {}
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match and pin is not None:
            name = match.group(1)
            kind = "setup" if name.startswith("setup") else "hold" if name.startswith("hold") else \
                "delay" if name in ("rising_edge", "falling_edge") else None
        match = re.match(r"(\w+)\s*\([^)]*\)\s*\{", stripped)
        if match and match.group(1) in TABLES:
            table = match.group(1)
        amount = 0.0
        if pin in shifts and kind in shifts[pin] and table is not None:
            amount = shifts[pin][kind]
        if amount and '"' in line:
            line = re.sub(r'"([^"]*)"', lambda quoted: '"' + shift_values(quoted.group(1), amount) + '"', line)
            if "values(" in stripped:
                counts[(pin, kind)] = counts.get((pin, kind), 0) + 1
        depth += line.count("{") - line.count("}")
        if table is not None and "}" in stripped and "{" not in stripped:
            table = None
        if pin is not None and pin_depth is not None and depth <= pin_depth:
            pin = None
            kind = None
            pin_depth = None
        out.append(line)
    return out, counts


def directions_of(lines):
    directions = {}
    pin = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        match = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
        if match and pin is not None:
            directions[pin] = match.group(1)
            pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=0.02)
    arguments = parser.parse_args()
    with open(arguments.lib) as handle:
        lines = handle.read().split("\n")
    ports = read_slack(arguments.slack)
    directions = directions_of(lines)
    early, late = derates(arguments.sdc)
    shifts, impossible = plan(ports, directions, arguments.margin, early, late)
    if impossible:
        print(f"margin_lib: {len(impossible)} outputs give more slack on both sides, first {impossible[0]}")
        return 1
    out, counts = rewrite(lines, shifts)
    for port, kinds in shifts.items():
        for kind in kinds:
            if counts.get((port, kind), 0) == 0:
                print(f"margin_lib: no {kind} table of {port} found to shift")
                return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    largest = {}
    for port, kinds in shifts.items():
        for kind, amount in kinds.items():
            if kind not in largest or abs(amount) > abs(largest[kind][0]):
                largest[kind] = (amount, port)
    summary = ", ".join(f"{kind} {amount:+.2f} ps at {port}" for kind, (amount, port) in sorted(largest.items()))
    print(f"margin_lib: {arguments.out}: {len(shifts)} of {len(ports)} ports shifted"
          + (f", largest {summary}" if summary else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
