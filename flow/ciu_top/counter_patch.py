#!/usr/bin/env python3
"""Writes the functional patch of the counter ECO for the ECO stage to build into the routed database: the
registers that the patched RTL adds, the register inputs and output ports that read them or whose logic
the equivalence comparison of the two synthesized netlists found changed, and the new netlist's fan-in
cone of each."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import Cell, read_liberty, read_netlists, slow_liberty_files  # noqa: E402


def read_block_liberty(path):
    """Pin and bus directions of a hardened block's timing view."""
    text = Path(path).read_text()
    block = Cell(re.search(r'cell\s*\(\s*"?([^)"\s]+)', text).group(1))
    for name, direction in re.findall(r'(?:pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', text):
        block.directions.setdefault(name, direction)
    return block


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.instances = {instance.name: instance for instance in module.instances}
        self.driver = {}
        self.inputs = set()
        for bit, direction in module.port_bits():
            if direction == "input":
                self.driver[bit] = ("port", bit)
                self.inputs.add(bit)
        for instance in module.instances:
            cell = cells[instance.cell]
            for pin, bits in instance.connections.items():
                if cell.directions.get(pin) == "output":
                    for bit_pin, bit in pin_bits(pin, bits):
                        self.driver[bit] = (instance.name, bit_pin)
        self.keys = {}

    def cell(self, instance):
        return self.cells[instance.cell]

    def is_leaf(self, instance):
        return self.cell(instance).sequential is not None or not self.cell(instance).functions

    def endpoints(self):
        """Every input pin of a register, clock gate or block, and every output port bit, with its net."""
        found = {}
        for instance in self.module.instances:
            if not self.is_leaf(instance):
                continue
            for pin in self.cell(instance).inputs():
                for bit_pin, bit in pin_bits(pin, instance.connections.get(pin)):
                    found[(instance.name, bit_pin)] = bit
        for bit, direction in self.module.port_bits():
            if direction == "output":
                found[("port", bit)] = bit
        return found

    def reaches(self, net, registers):
        """Whether the logic behind a net reads one of the registers."""
        seen = set()
        stack = [net]
        while stack:
            bit = stack.pop()
            driver = self.driver.get(bit)
            if bit in seen or driver is None or driver[0] == "port":
                continue
            seen.add(bit)
            instance = self.instances[driver[0]]
            if instance.name in registers:
                return True
            if not self.is_leaf(instance):
                stack.extend(instance.connections[pin][0] for pin in self.cell(instance).inputs())
        return False

    def cone(self, net, gates):
        """The gates behind a net up to registers, blocks and ports."""
        stack = [net]
        while stack:
            bit = stack.pop()
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                continue
            instance = self.instances[driver[0]]
            if self.is_leaf(instance) or instance.name in gates:
                continue
            gates.add(instance.name)
            stack.extend(instance.connections[pin][0] for pin in self.cell(instance).inputs())


def pin_bits(pin, bits):
    """Pin names and nets of a connection, a bus bit by bit as [N-1:0]."""
    if not bits:
        return []
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits) if bit is not None]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="points that the comparison found changed")
    parser.add_argument("--top", default="ciu_top")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="patch for the ECO stage")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(slow_liberty_files(arguments.platform))
    for lib in arguments.macro_lib:
        block = read_block_liberty(lib)
        cells[block.name] = block
    old = Design(read_netlists([arguments.old])[arguments.top], cells)
    new = Design(read_netlists([arguments.new])[arguments.top], cells)

    # registers that the patch adds or takes away, and the endpoints whose logic changes
    added_registers = sorted(name for name in new.instances
                             if new.is_leaf(new.instances[name]) and name not in old.instances)
    removed_registers = sorted(name for name in old.instances
                               if old.is_leaf(old.instances[name]) and name not in new.instances)
    for instance in added_registers:
        if new.cell(new.instances[instance]).sequential != "ff":
            sys.exit(f"the patch adds {instance}, which is not a flip-flop")
    new_endpoints = new.endpoints()
    compared = set(tuple(line.split()) for line in Path(arguments.changed).read_text().splitlines() if line.strip())
    unknown = compared - set(new_endpoints)
    if unknown:
        sys.exit("changed points that the new netlist does not have: " + " ".join("/".join(point) for point in unknown))
    added = set(added_registers)
    changed = [endpoint for endpoint, net in sorted(new_endpoints.items())
               if endpoint[0] in added or endpoint in compared or new.reaches(net, added)]

    # the new logic behind every changed endpoint
    gates = set()
    for endpoint in changed:
        new.cone(new_endpoints[endpoint], gates)

    # nets of the patch: made inside it, or taken from the routed design
    made = set()
    for name in gates | set(added_registers):
        instance = new.instances[name]
        for pin in new.cell(instance).outputs():
            bits = instance.connections.get(pin)
            if bits:
                made.add(bits[0])

    lines = []
    for name in sorted(added_registers):
        instance = new.instances[name]
        clock_net = instance.connections["CLK"][0]
        siblings = sorted(other.name for other in new.module.instances
                          if other.name not in added_registers and new.is_leaf(other)
                          and other.connections.get("CLK", [None])[0] == clock_net)
        if not siblings:
            sys.exit(f"no released register shares the clock of {name}")
        lines.append(f"register {{{name}}} {instance.cell} {{{sibling_of(name, siblings)}}}")
    for number, name in enumerate(sorted(gates)):
        lines.append(f"gate {{{name}}} {new.instances[name].cell} eco_gate_{number}")
    used = set()
    for name in sorted(gates | set(added_registers)):
        instance = new.instances[name]
        for pin, bits in sorted(instance.connections.items()):
            if not bits or pin == "CLK":
                continue
            used.add(bits[0])
            lines.append(f"pin {{{name}}} {pin} {{{bits[0]}}}")
    for endpoint in changed:
        if endpoint[0] in added_registers:
            continue
        used.add(new_endpoints[endpoint])
        lines.append(f"endpoint {{{endpoint[0]}}} {{{endpoint[1]}}} {{{new_endpoints[endpoint]}}}")
    for net in sorted(used - made):
        if net.startswith("1'b"):
            lines.append(f"source {{{net}}} constant {net[-1]}")
            continue
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"net {net} of the patch has no driver")
        if driver[0] == "port":
            lines.append(f"source {{{net}}} port {{{driver[1]}}}")
        else:
            lines.append(f"source {{{net}}} pin {{{driver[0]}}} {driver[1]}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    summary = [
        f"registers added: {len(added_registers)}",
        f"registers removed: {len(removed_registers)}",
        f"endpoints changed: {len(changed)}, of which {len(compared)} found by the comparison",
        f"gates in the new cones: {len(gates)}",
    ]
    summary += [f"changed: {name}/{pin}" for name, pin in changed if name not in added_registers]
    Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(f"patch: {line}" for line in summary[:4]))
    if removed_registers:
        sys.exit("the patch removes registers: " + " ".join(removed_registers))


def sibling_of(name, siblings):
    """The released register of the same clock whose name is closest: same vector, highest bit."""
    stem = name.split("[")[0]
    same = [other for other in siblings if other.split("[")[0] == stem]
    if same:
        return max(same, key=lambda other: int(other.split("[")[1].split("]")[0]) if "[" in other else -1)
    return siblings[-1]


if __name__ == "__main__":
    main()
