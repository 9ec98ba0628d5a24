#!/usr/bin/env python3
"""Power of a signed-off level by group of cells and by register group, from the power, activity and
netlist files that sign-off's power check left in its run folder, as reStructuredText tables."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import NetlistError, read_liberty, read_netlists, slow_liberty_files

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
INDEX = re.compile(r"\[\d+\]")
NUMBERED = re.compile(r"^(?P<prefix>[a-z_]+?)\d+$")
FILL = ("FILLER", "TAP_", "PHY_")
REPAIR = ("rebuffer", "remap", "port_buffer", "load_slew", "max_length", "wire")
TOLERANCE = 0.005


class BadInput(Exception):
    pass


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        return report["top"], {name: float(figures[name]) for name in ("power_mw", "macro_power_mw", "leakage_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise BadInput(f"{path}: cannot read the power figures ({error})")


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BadInput(f"{path}:1: not the header of an instance power table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                instances[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                raise BadInput(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    if not instances:
        raise BadInput(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            try:
                activity[match.group("pin").replace("\\", "")] = (float(match.group("density")), float(match.group("duty")))
            except (AttributeError, ValueError):
                raise BadInput(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    if not activity:
        raise BadInput(f"{path}: no activity")
    return activity


def read_clock_pins(path):
    split = {}
    with open(path) as table:
        table.readline()
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                values = [float(field) for field in fields[1:]]
            except ValueError:
                raise BadInput(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            split[fields[0]] = (values[0] + values[1], values[3] + values[4])
    if not split:
        raise BadInput(f"{path}: no registers")
    return split


def unit_of(name, level):
    if "." not in name:
        return f"{level} level"
    return INDEX.sub("", name.split(".")[0])


def group_of(name):
    base, dollar, _ = name.partition("$")
    base = INDEX.sub("", base)
    return base if dollar else re.sub(r"_\d+$", "", base)


class Level:
    def __init__(self, module, cells, activity):
        self.module = module
        self.cells = cells
        self.activity = activity
        self.by_name = {instance.name: instance for instance in module.instances}
        self.loads = defaultdict(list)
        self.outputs = {}
        for instance in module.instances:
            outputs = set(cells[instance.cell].outputs()) if instance.cell in cells else set(instance.connections)
            self.outputs[instance.name] = [bit for pin in outputs for bit in instance.connections.get(pin, [])]
            for pin, bits in instance.connections.items():
                if pin not in outputs:
                    for bit in bits:
                        self.loads[bit].append((instance, pin))
        self.clock_ports = [bit for bit, direction in module.port_bits() if direction == "input" and self.reaches_clock_pin(bit)]
        self.trace_clocks()

    def reaches_clock_pin(self, start):
        stack, seen = [start], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if pin == "CLK" and (REGISTER.match(instance.cell) or instance.cell.startswith("ICG")):
                    return True
                if BUFFER.match(instance.cell):
                    stack.extend(self.outputs[instance.name])
        return False

    def held_open(self, gate):
        density, duty = self.activity.get(f"{gate}.ENA", (None, None))
        return density == 0 and duty > 0.5

    def trace_clocks(self):
        # each clock net: the port it comes from and the gates passed on the way
        self.clock = {}
        stack = [(port, port, ()) for port in self.clock_ports]
        while stack:
            net, port, gates = stack.pop()
            if net in self.clock:
                continue
            self.clock[net] = (port, gates)
            for instance, pin in self.loads[net]:
                if BUFFER.match(instance.cell):
                    stack.extend((bit, port, gates) for bit in self.outputs[instance.name])
                elif instance.cell.startswith("ICG") and pin == "CLK":
                    stack.extend((bit, port, gates + (instance.name,)) for bit in self.outputs[instance.name])

    def clock_of(self, instance, pin):
        """Port and kind (root, held open, gated) of the clock on a pin, None off the clock tree."""
        nets = instance.connections.get(pin, [])
        if not nets or nets[0] not in self.clock:
            return None
        port, gates = self.clock[nets[0]]
        if not gates:
            return port, "root"
        return port, "held open" if all(self.held_open(gate) for gate in gates) else "gated"

    def units_by_fanout(self, names):
        """Unit of each named cell by the registers and gates that it feeds, None where it feeds none."""
        endpoints = [instance for instance in self.module.instances
                     if REGISTER.match(instance.cell) or instance.cell.startswith("ICG")]
        bit_of = {instance.name: 1 << index for index, instance in enumerate(endpoints)}
        masks = defaultdict(int)
        for instance in endpoints:
            masks[unit_of(instance.name, self.module.name)] |= bit_of[instance.name]

        reach = {}
        visiting = set()
        for start in names:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                following = [load for net in self.outputs[name] for load in self.loads[net]]
                if expanded:
                    bits = 0
                    for instance, pin in following:
                        if instance.name in bit_of:
                            bits |= bit_of[instance.name] if pin != "CLK" else 0
                        else:
                            bits |= reach.get(instance.name, 0)
                    reach[name] = bits
                    continue
                if name in reach or name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                for instance, pin in following:
                    if instance.name not in bit_of and instance.name not in reach and instance.cell in self.cells:
                        stack.append((instance.name, False))

        units = {}
        for name in names:
            bits = reach[name]
            if not bits:
                units[name] = None
                continue
            counts = {unit: (bits & mask).bit_count() for unit, mask in masks.items()}
            units[name] = max(sorted(counts), key=lambda unit: counts[unit])
        return units


def simple_table(headers, rows):
    columns = list(zip(headers, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        texts = [str(cells[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return "  ".join(texts).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule])


def clock_label(port, kind):
    return {"root": port, "held open": f"{port}, gate held open", "gated": f"{port}, gated"}[kind]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off's run folder of the level")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                        help="the kit's platform folder, for its Liberty")
    parser.add_argument("--clock-pins", type=Path, help="register table of scripts/power_groups.tcl")
    parser.add_argument("--groups", type=int, default=40, help="register groups listed by power")
    args = parser.parse_args()

    run = args.run
    name = run.name
    try:
        top, figures = read_report(run)
        power = read_instances(run / "power" / "instances.tsv")
        activity = read_activity(run / "activity" / "activity.tcl")
        modules = read_netlists([run / "layout" / "final.v"])
        if top not in modules:
            raise BadInput(f"{run}/layout/final.v: no module {top}")
        level = Level(modules[top], read_liberty(slow_liberty_files(args.platform)), activity)
        clock_pins = read_clock_pins(args.clock_pins) if args.clock_pins else None
    except (OSError, NetlistError, BadInput) as error:
        sys.exit(f"power breakdown: {error}")

    try:
        missing = [instance.name for instance in level.module.instances if instance.name not in power]
        if missing:
            raise BadInput(f"{len(missing)} cells of the netlist have no line in instances.tsv, first {missing[0]}")
        tables, registers = cell_groups(name, level, power, figures, clock_pins)
        tables += register_groups(name, level, power, activity, registers, clock_pins, args.groups)
    except BadInput as error:
        sys.exit(f"power breakdown: {name}: {error}")
    print("\n\n".join(tables))


def cell_groups(name, level, power, figures, clock_pins):
    rows = defaultdict(lambda: [0, 0.0])
    registers = []
    logic = []
    macros = []
    for cell_name, (cell, internal, switching, leakage, total) in power.items():
        instance = level.by_name.get(cell_name)
        numbered = NUMBERED.match(cell_name)
        prefix = numbered.group("prefix") if numbered else None
        if cell_name.startswith(FILL):
            group = "fill, decap and tap cells"
        elif cell_name.startswith("spare_"):
            group = "spare cells"
        elif instance is None:
            raise BadInput(f"{cell_name} of instances.tsv is not in the netlist")
        elif cell not in level.cells:
            macros.append(cell_name)
            continue
        elif cell.startswith("ICG"):
            group = "clock gates (ICG*)"
        elif BUFFER.match(cell) and level.clock_of(instance, "A"):
            port, kind = level.clock_of(instance, "A")
            family = "clkbuf_*" if cell_name.startswith("clkbuf_") else "clock_*" if cell_name.startswith("clock_") else "other"
            where = {"root": f"on {port}", "held open": "below a gate held open", "gated": "below a gate"}[kind]
            group = f"clock buffers {family} {where}"
        elif REGISTER.match(cell):
            registers.append(cell_name)
            continue
        elif prefix == "hold":
            group = "hold buffers (hold*)"
        elif prefix in REPAIR:
            group = f"repair cells ({prefix}*)"
        else:
            logic.append(cell_name)
            continue
        rows[group][0] += 1
        rows[group][1] += internal + switching

    # logic by unit, by name or by the registers it feeds
    named = [cell_name for cell_name in logic if cell_name.startswith(("u_", "g_")) and "." in cell_name]
    flattened = sorted(set(logic) - set(named))
    units = level.units_by_fanout(flattened)
    units.update({cell_name: unit_of(cell_name, level.module.name) for cell_name in named})
    for cell_name in logic:
        group = f"logic, {units[cell_name]}" if units[cell_name] else "logic reaching no register"
        rows[group][0] += 1
        rows[group][1] += power[cell_name][1] + power[cell_name][2]
    assigned = sum(1 for cell_name in flattened if units[cell_name])

    # registers, split by clock pin where the timing session gave it
    register_dynamic = sum(power[cell_name][1] + power[cell_name][2] for cell_name in registers)
    notes = []
    if clock_pins:
        absent = [cell_name for cell_name in registers if cell_name not in clock_pins]
        if absent:
            raise BadInput(f"{len(absent)} registers are not in the clock pin table, first {absent[0]}")
        clock_part = sum(clock_pins[cell_name][1] for cell_name in registers)
        estimate = sum(clock_pins[cell_name][0] for cell_name in registers)
        rows["registers, clock pin (own estimate)"] = [len(registers), clock_part]
        rows["registers, data and output"] = [len(registers), register_dynamic - clock_part]
        notes.append(f"The registers' clock pins cost {clock_part * 1e3:.3f} mW of their {register_dynamic * 1e3:.3f} mW "
                     f"(internal and switching). This split is the project's own estimate from a timing session "
                     f"that gives the registers {estimate * 1e3:.3f} mW as annotated, not a sign-off figure.")
    else:
        rows["registers (clock pin not split)"] = [len(registers), register_dynamic]
        notes.append("The registers' clock pin part was not split off.")

    order = ["clock gates (ICG*)"]
    order += sorted((group for group in rows if group.startswith("clock buffers")),
                    key=lambda group: ("below" in group, "held open" not in group, group))
    order += sorted(group for group in rows if group.startswith("registers"))
    order += sorted((group for group in rows if group.startswith("logic,")), key=lambda group: -rows[group][1])
    order += ["logic reaching no register", "hold buffers (hold*)"]
    order += sorted(group for group in rows if group.startswith("repair"))
    order += ["spare cells", "fill, decap and tap cells"]
    leakage = sum(values[3] for values in power.values())
    macro_mw = figures["macro_power_mw"]
    table = [(group, rows[group][0], rows[group][1] * 1e3) for group in order if group in rows]
    if macros:
        cells = sorted({power[cell_name][0] for cell_name in macros})
        table.append((f"macros ({', '.join(cells)}), by their own runs", len(macros), macro_mw))
    table.append(("leakage of all cells", "", leakage * 1e3))
    total = sum(row[2] for row in table)
    reported = figures["power_mw"]
    if reported <= 0 or abs(total - reported) > TOLERANCE * reported:
        raise BadInput(f"the groups add up to {total:.4f} mW, not to power_mw {reported:.4f} mW of report.json")

    shown_rows = [(group, count, f"{mw:.3f}", f"{100 * mw / total:.1f}") for group, count, mw in table]
    shown_rows.append(("total", len(power), f"{total:.3f}", "100.0"))
    output = [f"Power of {name} by group at TT with the workload. Every row but the leakage row gives "
              f"internal and switching power, and the leakage of all cells is its own row"
              f"{', while the macros count with their whole power' if macros else ''}.",
              simple_table(["Group", "Cells", "mW", "%"], shown_rows),
              f"Check: the rows add up to {total:.3f} mW, and report.json gives power_mw {reported:.3f} mW "
              f"({100 * (total - reported) / reported:+.3f} %).",
              f"Logic cells: {len(named)} named by their unit, {assigned} of {len(flattened)} flattened cells assigned "
              f"to the unit of most of the registers they feed, {len(flattened) - assigned} reach no register.",
              *notes]
    return output, registers


def register_groups(name, level, power, activity, registers, clock_pins, shown):
    if not level.clock_ports:
        raise BadInput("no input port reaches a register clock pin")
    port_density = {}
    for port in level.clock_ports:
        if port not in activity or activity[port][0] <= 0:
            raise BadInput(f"no activity on the clock port {port}")
        port_density[port] = activity[port][0]

    groups = defaultdict(lambda: {"bits": 0, "open": 0.0, "loads": 0.0, "most": 0.0, "power": 0.0, "clock": 0.0,
                                  "clocks": set()})
    for cell_name in registers:
        instance = level.by_name[cell_name]
        clock = level.clock_of(instance, "CLK")
        if clock is None:
            raise BadInput(f"the clock pin of {cell_name} is not on a clock tree")
        port, kind = clock
        density = port_density[port]
        try:
            opened = activity[f"{cell_name}.CLK"][0] / density
            output_pin = f"{cell_name}.QN" if f"{cell_name}.QN" in activity else f"{cell_name}.Q"
            loads = activity[output_pin][0] / (density / 2)
        except KeyError as error:
            raise BadInput(f"no activity on {error.args[0]}")
        entry = groups[group_of(cell_name)]
        entry["bits"] += 1
        entry["open"] += opened
        entry["loads"] += loads
        entry["most"] = max(entry["most"], loads)
        entry["power"] += power[cell_name][4]
        entry["clock"] += clock_pins[cell_name][1] if clock_pins else 0.0
        entry["clocks"].add((port, kind))

    def group_rows(selected):
        result = []
        for group, entry in selected:
            clocks = entry["clocks"]
            label = clock_label(*next(iter(clocks))) if len(clocks) == 1 else "mixed"
            row = [group, entry["bits"], label, f"{entry['open'] / entry['bits']:.3f}",
                   f"{entry['loads'] / entry['bits']:.3f}", f"{entry['most']:.3f}", f"{entry['power'] * 1e6:.1f}"]
            if clock_pins:
                row.append(f"{entry['clock'] * 1e6:.1f}")
            result.append(row)
        return result

    headers = ["Register group", "Bits", "Clock", "Open", "Loads", "Most", "uW"] + (["Clock pin uW"] if clock_pins else [])
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    densities = ", ".join(f"{port} {density:.4g}" for port, density in port_density.items())
    output = [f"Register groups of {name} by power, {min(shown, len(ranked))} of {len(ranked)}. Open is the share "
                  f"of workload cycles of its clock in which the clock pin toggles (transitions per second at the "
                  f"port: {densities}), Loads the mean share of cycles in which a bit "
                  f"takes a new value, Most that of the busiest bit, and uW the whole power with leakage"
                  f"{', Clock pin uW the own estimate of its clock pin part' if clock_pins else ''}.",
              simple_table(headers, group_rows(ranked[:shown]))]
    ungated = [(group, entry) for group, entry in ranked if all(kind != "gated" for port, kind in entry["clocks"])]
    total_ungated = sum(entry["power"] for group, entry in ungated)
    output.append(f"Register groups of {name} on a root clock, reached from the port through buffers only or through "
                  f"gates that the workload holds open: {len(ungated)} groups, "
                  f"{sum(entry['bits'] for group, entry in ungated)} bits, {total_ungated * 1e3:.3f} mW.")
    output.append(simple_table(headers, group_rows(ungated)))
    return output


if __name__ == "__main__":
    main()
