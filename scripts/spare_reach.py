#!/usr/bin/env python3
"""Delay that a metal-only change through a spare island adds to a path at SS, by the island's distance,
from the kit's NLDM tables: the tapped gate's extra load, the wire out to the island, the spare gates,
the island's buffer and the wire back to the register. Given a spare plan and sign-off's slack, it writes the
reach of every register of the plan's terms into the plan."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

# the platform's averaged signal wire (ohm/um as kohm/um, fF/um) and the 5% late derate
WIRE_R = 32.3e-3
WIRE_C = 0.173
DERATE = 1.05
PIN_C = 0.6
LOCAL_C = 0.3
INPUT_SLEW = 20.0


def read_cells(paths, names):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for name in names:
            start = text.find(f"cell ({name})")
            if start < 0 or name in cells:
                continue
            end = text.find("\n  cell (", start + 1)
            cells[name] = parse_cell(text[start:end if end > 0 else len(text)])
    missing = [name for name in names if name not in cells]
    if missing:
        sys.exit(f"reach: cells not in the Liberty files: {', '.join(missing)}")
    return cells


def parse_cell(text):
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                          r"\s*values\s*\(([^;]*)\);", text)
        if not match:
            raise SystemExit(f"reach: no {kind} table")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
        tables[kind] = (slews, loads, rows)
    return tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def stage(cell, slew, load):
    """Worse of rise and fall: delay and output slew."""
    delay = max(lookup(cell["cell_rise"], slew, load), lookup(cell["cell_fall"], slew, load))
    out = max(lookup(cell["rise_transition"], slew, load), lookup(cell["fall_transition"], slew, load))
    return delay, out


def wire(length, load):
    """Elmore delay of a wire and the slew that it adds, in ps."""
    resistance = WIRE_R * length
    elmore = resistance * (WIRE_C * length / 2 + load)
    return elmore, 2.2 * elmore


def detour(cells, driver, gates, distance, base_load):
    """Delay added to a path whose net is taken from its driver to an island and back."""
    before, _ = stage(cells[driver], INPUT_SLEW, base_load)
    out_load = base_load + WIRE_C * distance + PIN_C
    after, slew = stage(cells[driver], INPUT_SLEW, out_load)
    added = (after - before) * DERATE
    elmore, degradation = wire(distance, PIN_C)
    added += elmore * DERATE
    slew = (slew ** 2 + degradation ** 2) ** 0.5
    for gate in gates:
        delay, slew = stage(cells[gate], slew, LOCAL_C + PIN_C)
        added += delay * DERATE
    delay, slew = stage(cells["BUFx4_ASAP7_75t_R"], slew, WIRE_C * distance + PIN_C)
    added += delay * DERATE
    elmore, _ = wire(distance, PIN_C)
    return added + elmore * DERATE


def reach(cells, gates, budget):
    """Longest distance, down to 0.1 um, at which the change fits in the budget; None if it fits nowhere."""
    def fits(distance):
        return detour(cells, "INVx1_ASAP7_75t_R", gates, distance, 2.0) <= budget
    if not fits(0.0):
        return None
    low, high = 0.0, 200.0
    while high - low > 0.01:
        middle = (low + high) / 2
        low, high = (middle, high) if fits(middle) else (low, middle)
    return int(low * 10) / 10


def read_slack(path):
    """Worst setup slack (ps) at each register's D pin from sign-off's timing facts of one corner and mode."""
    slack = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            try:
                value = float(fields[4]) * 1000
                pin = fields[5]
            except (IndexError, ValueError):
                sys.exit(f"reach: {path}:{number}: cannot read the slack line")
            instance, _, name = pin.rpartition("/")
            if name == "D":
                slack[instance] = min(value, slack.get(instance, value))
    if not slack:
        sys.exit(f"reach: no setup slack at a D pin in {path}")
    return slack


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plan_text(plan):
    """The plan in the layout of the hand-written plans: one cell, island or register to a line."""
    dump = json.dumps
    island = plan["island"]
    lines = ["{", '  "island": {', '    "cells": [']
    lines += [f"      {dump(entry)}," for entry in island["cells"]]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["    ],"] + [f"    {dump(key)}: {dump(value)}," for key, value in island.items() if key != "cells"]
    lines[-1] = lines[-1].rstrip(",")
    lines.append("  },")
    for key, value in plan.items():
        if key not in ("island", "islands", "reach"):
            lines.append(f"  {dump(key)}: {dump(value)},")
    lines.append('  "islands": [')
    lines += [f"    {dump(entry)}," for entry in plan["islands"]]
    lines[-1] = lines[-1].rstrip(",")
    reach = plan.get("reach")
    if reach is None:
        return "\n".join(lines + ["  ]", "}"]) + "\n"
    lines += ["  ],", '  "reach": {']
    lines += [f"    {dump(key)}: {dump(value)}," for key, value in reach.items() if key != "terms"]
    lines.append('    "terms": [')
    for term in reach["terms"]:
        lines.append(f'      {{"term": {dump(term["term"])},')
        lines.append(f'       "registers": {dump(term["registers"])},')
        value = term["reach_um"]
        if isinstance(value, dict):
            lines.append('       "reach_um": {')
            lines += [f"         {dump(register)}: {dump(distance)}," for register, distance in value.items()]
            lines[-1] = lines[-1].rstrip(",")
            lines.append("       }},")
        else:
            lines.append(f'       "reach_um": {dump(value)}}},')
    lines[-1] = lines[-1].rstrip(",")
    lines += ["    ]", "  }", "}"]
    return "\n".join(lines) + "\n"


def fill_plan(cells, plan_path, slack_path, margin):
    """Each register of each term of the plan gets the reach of a one-gate change within its slack."""
    plan = json.loads(Path(plan_path).read_text())
    terms = plan.get("reach", {}).get("terms")
    if not terms:
        sys.exit(f"reach: {plan_path} has no reach terms")
    slack = read_slack(slack_path)
    required = plan["reach"].get("required_reach_um")
    owner = {}
    cache = {}
    for term in terms:
        patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in term["registers"]]
        registers = {}
        for instance, value in slack.items():
            base = instance.split("$")[0]
            if not any(pattern.fullmatch(base) for pattern in patterns):
                continue
            if base in owner:
                sys.exit(f"reach: {instance} is in terms {owner[base]} and {term['term']}")
            owner[base] = term["term"]
            budget = round(value - margin, 1)
            if budget not in cache:
                cache[budget] = reach(cells, ["NAND2x1_ASAP7_75t_R"], budget)
            registers[base] = (value, cache[budget])
        if not registers:
            sys.exit(f"reach: term {term['term']} matches no register with a setup slack")
        term["reach_um"] = {base: registers[base][1] for base in sorted(registers, key=natural)}
        slacks = [value for value, _ in registers.values()]
        reaches = [distance for _, distance in registers.values() if distance is not None]
        held = sum(1 for distance in reaches if required is not None and distance >= required)
        print(f"reach: {term['term']}: {len(registers)} registers, slack {min(slacks):.1f} to {max(slacks):.1f} ps, "
              + (f"reach {min(reaches):.1f} to {max(reaches):.1f} um" if reaches else "no reach")
              + f", {len(registers) - len(reaches)} beyond any change"
              + (f", {held} at {required:g} um or more" if required is not None else ""))
    Path(plan_path).write_text(plan_text(plan))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--budgets", nargs="+", type=float, default=[150, 164, 180, 250],
                        help="delays (ps) whose reach is printed")
    parser.add_argument("--plan", help="spare plan whose terms get each register's reach, rewritten in place")
    parser.add_argument("--slack", help="sign-off's timing facts at SS in the functional mode")
    parser.add_argument("--margin", type=float, default=20.0, help="slack (ps) kept for the change's own extraction")
    args = parser.parse_args()
    if bool(args.plan) != bool(args.slack):
        parser.error("--plan and --slack go together")

    lib = Path(args.platform) / "lib" / "NLDM"
    paths = sorted(lib.glob("asap7sc7p5t_*_RVT_SS_nldm_*"))
    if not paths:
        sys.exit(f"reach: no SS RVT Liberty in {lib}")
    names = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]
    cells = read_cells(paths, names)

    if args.plan:
        fill_plan(cells, args.plan, args.slack, args.margin)
        return

    shapes = [
        ("one gate", ["NAND2x1_ASAP7_75t_R"]),
        ("two gates", ["AOI21x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"]),
    ]
    print("distance  " + "  ".join(f"{name:>9}" for name, _ in shapes) + "   (ps at SS, x1 driver, BUFx4 back)")
    for distance in (0, 10, 20, 30, 35, 40, 45, 55):
        row = [detour(cells, "INVx1_ASAP7_75t_R", gates, distance, 2.0) for _, gates in shapes]
        print(f"{distance:5d} um  " + "  ".join(f"{value:9.1f}" for value in row))
    for budget in args.budgets:
        reaches = []
        for _, gates in shapes:
            distance = 0.0
            while distance < 200 and detour(cells, "INVx1_ASAP7_75t_R", gates, distance + 0.5, 2.0) <= budget:
                distance += 0.5
            reaches.append(distance)
        print(f"reach within {budget:.0f} ps: " + ", ".join(f"{name} {reach:.1f} um"
                                                          for (name, _), reach in zip(shapes, reaches)))


if __name__ == "__main__":
    main()
