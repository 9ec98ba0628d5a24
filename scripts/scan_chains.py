#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_in to scan_out and writes its length for the shift test."""

import argparse
import re
import sys
from collections import deque

from netlist import NetlistError, read_liberty, read_netlists, slow_liberty_files

PORT_BIT = re.compile(r"^(?P<name>[^\[]+)(?:\[(?P<index>\d+)\])?$")


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.loads = {}
        self.drivers = {}
        self.port_bits = {}
        self.bindings = {}
        for name in self.used_modules(top):
            self.index(modules[name])

    def used_modules(self, name, seen=None):
        seen = set() if seen is None else seen
        if name in seen:
            return seen
        seen.add(name)
        for instance in self.modules[name].instances:
            if instance.cell in self.modules:
                self.used_modules(instance.cell, seen)
        return seen

    def index(self, module):
        loads = {}
        drivers = {}
        for bit, direction in module.port_bits():
            if direction == "input":
                drivers[bit] = ("port", bit)
        for instance in module.instances:
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                binding = {}
                for pin, bits in instance.connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{module.name}: {instance.name} connects no port {pin} of {child.name}")
                    child_bits = child.bits(pin)
                    if bits and len(bits) != len(child_bits):
                        raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, not {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        binding[child_bit] = bit
                        if child.directions[pin] == "input":
                            loads.setdefault(bit, []).append((instance, child_bit))
                        else:
                            drivers[bit] = (instance, child_bit)
                self.bindings[(module.name, instance.name)] = binding
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                if not instance.connections:
                    continue
                raise NetlistError(f"{module.name}: {instance.name} is a {instance.cell}, which no library holds")
            for pin, bits in instance.connections.items():
                if pin not in cell.directions:
                    raise NetlistError(f"{module.name}: {instance.name} ({instance.cell}) has no pin {pin}")
                for bit in bits:
                    if cell.directions[pin] == "output":
                        drivers[bit] = (instance, pin)
                    else:
                        loads.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left))
            drivers[left] = ("assign", right)
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        self.port_bits[module.name] = dict(module.port_bits())

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = instance.cell
        return self.modules[name]

    def parent_bit(self, path, bit):
        parent = self.module_at(path[:-1])
        return self.bindings[(parent.name, path[-1].name)].get(bit)


def buffer_function(cell):
    """Whether a one-input cell passes its input straight (False) or inverted (True); None for other cells."""
    if cell.sequential or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    function = cell.functions.get(cell.outputs()[0], "").replace(" ", "").replace("(", "").replace(")", "")
    source = cell.inputs()[0]
    if function == source:
        return False
    if function == "!" + source:
        return True
    return None


def is_scan_flop(cell):
    return cell.sequential == "ff" and {"SI", "SE"} <= set(cell.inputs())


def output_inverts(cell):
    pin = cell.outputs()[0]
    return pin, cell.functions.get(pin, "").replace(" ", "").endswith("N")


def next_stage(design, path, bit):
    """The chain element that a net feeds: a scan input, a latch input or a scan output of the top."""
    found = []
    queue = deque([(path, bit, False)])
    seen = set()
    while queue:
        path, bit, inverted = queue.popleft()
        key = (tuple(instance.name for instance in path), bit)
        if key in seen:
            continue
        seen.add(key)
        module = design.module_at(path)
        if design.port_bits[module.name].get(bit) == "output":
            if path:
                parent = design.parent_bit(path, bit)
                if parent is not None:
                    queue.append((path[:-1], parent, inverted))
            elif bit.startswith("scan_out"):
                found.append(("port", path, bit, inverted))
        for instance, pin in design.loads[module.name].get(bit, []):
            if instance == "assign":
                queue.append((path, pin, inverted))
                continue
            if instance.cell in design.modules:
                queue.append((path + (instance,), pin, inverted))
                continue
            cell = design.cells[instance.cell]
            if is_scan_flop(cell):
                if pin == "SI":
                    found.append(("flop", path, instance, inverted))
            elif cell.sequential == "latch":
                if pin == "D":
                    found.append(("latch", path, instance, inverted))
            else:
                inverts = buffer_function(cell)
                output = cell.outputs()[0] if cell.outputs() else None
                if inverts is not None and instance.connections.get(output):
                    queue.append((path, instance.connections[output][0], inverted ^ inverts))
    return found


def clock_source(design, path, bit, cache):
    """The top port that clocks a pin, through buffers, inverters, clock gates and the hierarchy."""
    key = (tuple(instance.name for instance in path), bit)
    if key in cache:
        return cache[key]
    module = design.module_at(path)
    driver = design.drivers[module.name].get(bit)
    if driver is None:
        result = f"undriven net {bit}"
    elif driver[0] == "port":
        if not path:
            result = PORT_BIT.match(bit).group("name")
        else:
            parent = design.parent_bit(path, bit)
            result = clock_source(design, path[:-1], parent, cache) if parent else f"open port {bit}"
    elif driver[0] == "assign":
        result = clock_source(design, path, driver[1], cache)
    elif driver[0].cell in design.modules:
        result = clock_source(design, path + (driver[0],), driver[1], cache)
    else:
        instance = driver[0]
        cell = design.cells[instance.cell]
        if cell.sequential in ("gate", "statetable") and "CLK" in instance.connections:
            result = clock_source(design, path, instance.connections["CLK"][0], cache)
        elif buffer_function(cell) is not None:
            result = clock_source(design, path, instance.connections[cell.inputs()[0]][0], cache)
        else:
            result = f"logic {instance.name} ({instance.cell})"
    cache[key] = result
    return result


def trace(design, bit, clocks):
    """Flops, latches, inversions, clocks and hierarchy crossings from one scan input to its scan output."""
    chain = {"flops": 0, "latches": 0, "inverted": False, "clocks": set(), "blocks": []}
    path = ()
    while True:
        found = next_stage(design, path, bit)
        if len(found) != 1:
            where = "/".join(instance.name for instance in path) or design.top
            names = [f"{kind} {item if isinstance(item, str) else item.name}" for kind, _, item, _ in found[:4]]
            raise NetlistError(f"the chain leads from {where}/{bit} to {len(found)} scan elements {names}")
        kind, path, item, inverted = found[0]
        chain["inverted"] ^= inverted
        if kind == "port":
            chain["end"] = item
            return chain
        for instance in path:
            if not chain["blocks"] or chain["blocks"][-1] != instance.name:
                if instance.name in chain["blocks"]:
                    raise NetlistError(f"the chain enters {instance.name} twice")
                chain["blocks"].append(instance.name)
        cell = design.cells[item.cell]
        chain["flops" if kind == "flop" else "latches"] += 1
        chain["clocks"].add(clock_source(design, path, item.connections["CLK"][0], clocks))
        pin, inverts = output_inverts(cell)
        chain["inverted"] ^= inverts
        if not item.connections.get(pin):
            raise NetlistError(f"{item.name} drives nothing")
        bit = item.connections[pin][0]
        if chain["flops"] + chain["latches"] > 1_000_000:
            raise NetlistError("the chain loops")


def unused_spare(instance):
    """A spare flop that no change has used keeps its scan enable on its island's tie net."""
    enable = instance.connections.get("SE") or [""]
    return instance.name.startswith("spare_") and "_tie_" in enable[0]


def count_scan_flops(design, name):
    """Scan flops of a module and the modules it holds, unused spare flops left out: they stand outside
    every chain with their scan pins tied."""
    count = 0
    for instance in design.modules[name].instances:
        if instance.cell in design.modules:
            count += count_scan_flops(design, instance.cell)
        elif instance.cell in design.cells and is_scan_flop(design.cells[instance.cell]) \
                and not unused_spare(instance):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for its Liberty")
    parser.add_argument("--order", help="blocks that every chain through blocks passes, in order, comma-separated")
    parser.add_argument("--plusargs", required=True, help="the lengths and polarities, for the shift test")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        cells = read_liberty(slow_liberty_files(args.platform))
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        design = Design(modules, cells, args.top)
    except (OSError, NetlistError) as error:
        print(f"scan: cannot read the netlist: {error}")
        return 1

    misses = 0
    clocks = {}
    lines = []
    chained = 0
    scan_inputs = [bit for bit, direction in modules[args.top].port_bits() if bit.startswith("scan_in")]
    scan_inputs.sort(key=lambda bit: int(PORT_BIT.match(bit).group("index") or 0))
    if not scan_inputs:
        print("scan: the top has no scan inputs")
        return 1
    for bit in scan_inputs:
        index = int(PORT_BIT.match(bit).group("index") or 0)
        try:
            chain = trace(design, bit, clocks)
        except NetlistError as error:
            print(f"scan: chain {index} FAILS: {error}")
            misses += 1
            continue
        chained += chain["flops"]
        problems = []
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"it ends at {chain['end']}")
        if len(chain["clocks"]) != 1 or not all(re.fullmatch(r"\w+", clock) for clock in chain["clocks"]):
            problems.append(f"its flops are clocked from {sorted(chain['clocks'])}")
        if chain["flops"] == 0:
            problems.append("it holds no flop")
        if args.order and chain["blocks"] and chain["blocks"] != args.order.split(","):
            problems.append(f"it passes the blocks in the order {','.join(chain['blocks'])}")
        blocks = f", through {len(chain['blocks'])} blocks" if chain["blocks"] else ""
        print(f"scan: chain {index}: {chain['flops']} flops, {chain['latches']} latches, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, clock {'/'.join(sorted(chain['clocks']))}"
              f"{blocks}{': FAILS, ' + '; '.join(problems) if problems else ''}")
        misses += bool(problems)
        lines.append(f"+length_{index}={chain['flops']}")
        lines.append(f"+invert_{index}={int(chain['inverted'])}")

    total = count_scan_flops(design, args.top)
    print(f"scan: {len(scan_inputs)} chains hold {chained} of {total} scan flops")
    if chained != total:
        misses += 1
    with open(args.plusargs, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
