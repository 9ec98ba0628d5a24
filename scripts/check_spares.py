#!/usr/bin/env python3
"""Spare-cell islands of a placed or routed level, held to the level's spare plan."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
ESCAPE = re.compile(r"\\(.)")
ISLAND_NAME = re.compile(r"^[A-Za-z0-9]+(_[A-Za-z0-9]+)*$")
TIE_NAME = re.compile(r"^spare_(.+)_tie_(0|[1-9][0-9]*)$")
PLACED = {"PLACED", "FIXED", "FIRM", "LOCKED"}
LOCATED = PLACED | {"COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}
SUPPLY = {"POWER", "GROUND"}
SCAN_PINS = {"SI", "SE"}
SHOWN = 20


class ReadError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT" and use not in SUPPLY]

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use not in SUPPLY]


def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
                pin = None
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                try:
                    macro.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{number}: cannot read SIZE of {macro.name}")
            elif keyword == "PIN":
                pin = unescape(words[1])
                macro.pins[pin] = [None, "SIGNAL"]
            elif keyword == "DIRECTION" and pin is not None:
                macro.pins[pin][0] = words[1]
            elif keyword == "USE" and pin is not None:
                macro.pins[pin][1] = words[1]
            elif keyword == "END" and len(words) > 1:
                if pin is not None and unescape(words[1]) == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None


class Component:
    __slots__ = ("master", "status", "x", "y", "orientation")

    def __init__(self, master):
        self.master = master
        self.status = None
        self.x = self.y = self.orientation = None


def parse_component(words):
    if len(words) < 2:
        raise ReadError("component without a name and master")
    component = Component(words[1])
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError(f"unexpected '{words[index]}'")
        keyword = words[index + 1]
        if keyword in LOCATED:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise ReadError(f"cannot read the {keyword} location")
            component.status = keyword
            component.x = int(place[1])
            component.y = int(place[2])
            component.orientation = place[4]
            index += 7
        elif keyword == "UNPLACED":
            component.status = keyword
            index += 2
        elif keyword in COMPONENT_KEYWORDS:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise ReadError(f"unknown attribute + {keyword}")
    return unescape(words[0]), component


def parse_connections(words):
    """Instance and pin pairs at the head of a NETS entry; ports come back as ("PIN", name)."""
    connections = []
    index = 1
    while index < len(words):
        if words[index] != "(":
            raise ReadError(f"unexpected '{words[index]}' among the connections")
        try:
            end = words.index(")", index)
        except ValueError:
            raise ReadError("unclosed connection")
        inside = words[index + 1:end]
        if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2:
            raise ReadError(f"cannot read connection ( {' '.join(inside)} )")
        instance = inside[0] if inside[0] == "PIN" else unescape(inside[0])
        connections.append((instance, unescape(inside[1])))
        index = end + 1
    return connections


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pin_net = {}
        self.net_pins = {}
        self.problems = []

    def keep_net(self, name, connections):
        """Only nets that touch a spare instance or carry a spare name are kept, to hold memory down."""
        if not (name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in connections)):
            return
        self.net_pins[name] = connections
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if (instance, pin) in self.pin_net:
                self.problems.append(f"pin {instance}/{pin} on nets {self.pin_net[(instance, pin)]} and {name}")
            else:
                self.pin_net[(instance, pin)] = name


def read_def(path, macros):
    layout = Layout()
    section = None
    declared = {}
    counted = defaultdict(int)
    words = []
    skipping = False
    depth = 0

    def problem(number, text):
        layout.problems.append(f"{path}:{number}: {text}")

    def finish_net(number):
        try:
            connections = parse_connections(words)
        except ReadError as error:
            problem(number, f"net {words[0] if words else '?'}: {error}")
            return
        name = unescape(words[0])
        counted["NETS"] += 1
        for instance, pin in connections:
            if instance == "PIN":
                continue
            component = layout.components.get(instance)
            if component is None:
                problem(number, f"net {name} reaches {instance}, which is not in COMPONENTS")
                continue
            macro = macros.get(component.master)
            if macro is not None and pin not in macro.pins:
                problem(number, f"net {name} reaches {instance}/{pin}, a pin {component.master} lacks")
        layout.keep_net(name, connections)

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    section = line.split()[0]
                    declared[section] = int(line.split()[1])
                    words = []
                    skipping = False
                continue

            stripped = line.strip()
            if stripped == f"END {section}":
                if words or skipping:
                    problem(number, f"unfinished statement at END {section}")
                section = None
                continue

            if section == "COMPONENTS":
                if not words and not stripped.startswith("- "):
                    if stripped:
                        problem(number, f"cannot read COMPONENTS line '{stripped[:60]}'")
                    continue
                words.extend(stripped.split())
                if words[-1] != ";":
                    continue
                try:
                    name, component = parse_component(words[1:-1])
                except (ReadError, ValueError) as error:
                    problem(number, f"cannot read component {words[1] if len(words) > 2 else ''}: {error}")
                    words = []
                    continue
                words = []
                counted["COMPONENTS"] += 1
                if name in layout.components:
                    problem(number, f"component {name} appears twice")
                layout.components[name] = component
                continue

            # nets: connections first, then attributes and wiring up to the closing semicolon
            if skipping:
                if stripped.endswith(";"):
                    skipping = False
                continue
            if not words:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    problem(number, f"cannot read NETS line '{stripped[:60]}'")
                    continue
                tokens = stripped.split()[1:]
                depth = 0
            else:
                tokens = stripped.split()
            for token in tokens:
                if depth == 0 and token in ("+", ";"):
                    finish_net(number)
                    words = []
                    skipping = not stripped.endswith(";")
                    break
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                words.append(token)

    if section is not None:
        layout.problems.append(f"{path}: ends inside {section}")
    if layout.units is None:
        layout.problems.append(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            layout.problems.append(f"{path}: no {section} section")
        elif counted[section] != declared[section]:
            layout.problems.append(f"{path}: {section} declares {declared[section]} entries, "
                                   f"{counted[section]} were read")
    return layout


class Island:
    def __init__(self, entry, cells):
        self.name = entry["name"]
        self.place = (float(entry["x"]), float(entry["y"]))
        self.serves = entry.get("serves", "")
        self.cells = [f"spare_{self.name}_{index}" for index in range(len(cells))]
        self.masters = dict(zip(self.cells, cells))
        self.ties = {}
        self.tie_nets = {}
        self.complete = False
        self.centre = None

    def label(self):
        return f"island {self.name} ({self.serves})" if self.serves else f"island {self.name}"


def read_plan(path, macros):
    with open(path) as source:
        plan = json.load(source)
    if not isinstance(plan, dict):
        raise ReadError("the plan is not a JSON object")
    for key in ("island", "max_distance_um", "place_tolerance_um", "islands"):
        if key not in plan:
            raise ReadError(f"no '{key}' in the plan")
    island = plan["island"]
    if not isinstance(island, dict):
        raise ReadError("the plan's island is not a JSON object")
    for key in ("cells", "tie", "tie_fanout"):
        if key not in island:
            raise ReadError(f"no '{key}' in the plan's island")

    cells = []
    if not isinstance(island["cells"], list):
        raise ReadError("the island's cells are not a list")
    for entry in island["cells"]:
        if not (isinstance(entry, list) and len(entry) == 2 and isinstance(entry[1], int) and entry[1] > 0):
            raise ReadError(f"cell entry {entry} is not [master, count]")
        if entry[0] not in macros:
            raise ReadError(f"spare master {entry[0]} is not in the LEFs")
        cells.extend([entry[0]] * entry[1])
    if not cells:
        raise ReadError("the island holds no cells")

    tie = macros.get(island["tie"])
    if tie is None:
        raise ReadError(f"tie master {island['tie']} is not in the LEFs")
    if len(tie.outputs()) != 1 or tie.inputs():
        raise ReadError(f"tie master {tie.name} has not exactly one output and no inputs")
    fanout = island["tie_fanout"]
    if not isinstance(fanout, int) or fanout < 1:
        raise ReadError(f"tie_fanout {fanout} is not a positive integer")
    limits = (plan["max_distance_um"], plan["place_tolerance_um"])
    if not all(isinstance(limit, (int, float)) and limit > 0 for limit in limits):
        raise ReadError("max_distance_um and place_tolerance_um must be positive numbers")

    islands = {}
    if not isinstance(plan["islands"], list):
        raise ReadError("the plan's islands are not a list")
    for entry in plan["islands"]:
        name = entry.get("name", "") if isinstance(entry, dict) else ""
        if not ISLAND_NAME.match(name) or "tie" in name.split("_"):
            raise ReadError(f"island name '{name}' is not letters and digits joined by '_', or has a 'tie' part")
        if name in islands:
            raise ReadError(f"island {name} is planned twice")
        try:
            islands[name] = Island(entry, cells)
        except (KeyError, TypeError, ValueError):
            raise ReadError(f"island {name} has no numeric x and y")
    if not islands:
        raise ReadError("the island list is empty")
    plan["terms"] = read_terms(plan.get("reach"))
    return plan, tie, islands


class Term:
    def __init__(self, name, patterns, reach):
        self.name = name
        self.patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in patterns]
        self.reach = reach
        self.registers = {}

    def matches(self, name):
        return any(pattern.fullmatch(name) for pattern in self.patterns)

    def reach_of(self, name):
        return self.reach.get(name) if isinstance(self.reach, dict) else self.reach


def distance_value(value):
    return value is None or (isinstance(value, (int, float)) and not isinstance(value, bool) and value >= 0)


def read_terms(reach):
    """Terms whose registers a metal-only change must reach: each register's reach in um, or null where no
    change fits, and the reach from which the plan holds a register within it."""
    if reach is None:
        return None
    if not isinstance(reach, dict) or not isinstance(reach.get("terms"), list) or not reach["terms"]:
        raise ReadError("the plan's reach has no list of terms")
    required = reach.get("required_reach_um")
    if required is not None and not (distance_value(required) and required > 0):
        raise ReadError(f"required_reach_um {required} is not a positive number")
    terms = []
    for entry in reach["terms"]:
        name = entry.get("term") if isinstance(entry, dict) else None
        if not isinstance(name, str) or not name:
            raise ReadError(f"reach entry {entry} has no term name")
        if any(term.name == name for term in terms):
            raise ReadError(f"term {name} is listed twice")
        patterns = entry.get("registers")
        if not (isinstance(patterns, list) and patterns and all(isinstance(item, str) and item for item in patterns)):
            raise ReadError(f"term {name} has no list of register patterns")
        value = entry.get("reach_um")
        if isinstance(value, dict):
            for register, distance in value.items():
                if not distance_value(distance):
                    raise ReadError(f"term {name}: reach {distance} of {register} is neither um nor null")
        elif value is None or not distance_value(value):
            raise ReadError(f"term {name}: reach_um is neither a distance nor a map of registers to distances")
        terms.append(Term(name, patterns, value))
    return {"terms": terms, "required": required}


def read_change(path):
    with open(path) as source:
        record = json.load(source)
    if not isinstance(record, dict) or not isinstance(record.get("gates"), list):
        raise ReadError(f"the change record {path} has no list of gates")
    gates = {}
    for gate in record["gates"]:
        if not isinstance(gate, dict):
            raise ReadError(f"gate {gate} of the change record is not a JSON object")
        spare, cell, pins = gate.get("spare"), gate.get("cell"), gate.get("pins")
        if not (isinstance(spare, str) and isinstance(cell, str) and isinstance(pins, dict)):
            raise ReadError(f"gate {spare} of the change record lacks a spare name, a cell or a pin map")
        if not all(isinstance(pin, str) and isinstance(net, str) for pin, net in pins.items()):
            raise ReadError(f"gate {spare} of the change record has pins or nets that are not names")
        if spare in gates:
            raise ReadError(f"spare {spare} is listed twice in the change record")
        gates[spare] = gate
    return gates


def counts(masters, order):
    tally = Counter(masters)
    if not tally:
        return "none"
    return ", ".join(f"{tally[master]} {master}" for master in order if tally[master])


def extent(component, macro, units):
    width, height = macro.size
    if component.orientation in ROTATED:
        width, height = height, width
    left, bottom = component.x / units, component.y / units
    return left, bottom, left + width, bottom + height


def centre(component, macro, units):
    left, bottom, right, top = extent(component, macro, units)
    return (left + right) / 2, (bottom + top) / 2


def check(plan, tie, islands, layout, macros, faults, change=None):
    fanout = plan["island"]["tie_fanout"]
    tolerance = float(plan["place_tolerance_um"])
    limit = float(plan["max_distance_um"])
    units = layout.units or 1000
    components = layout.components

    def fault(kind, text):
        faults.append((kind, text))

    for name, component in components.items():
        if component.master not in macros:
            fault("parse", f"{name}: master {component.master} is not in the LEFs")
        elif macros[component.master].size is None:
            fault("parse", f"{name}: master {component.master} has no SIZE")

    # spare and tie instances by island
    owner = {}
    for island in islands.values():
        for cell in island.cells:
            owner[cell] = island
    for name in components:
        if not name.startswith("spare_") or name in owner:
            continue
        match = TIE_NAME.match(name)
        if match and match.group(1) in islands:
            islands[match.group(1)].ties[int(match.group(2))] = name
        else:
            fault("contents", f"{name} ({components[name].master}) is named as a spare but is not in the plan")

    if change is not None:
        for spare, gate in change.items():
            if spare not in owner:
                fault("change", f"{spare} ({gate['cell']}) in the change is no spare of the plan")
            elif spare not in components:
                fault("change", f"{spare} ({gate['cell']}) in the change is not in the layout")

    spare_count = tie_count = tied = connected = unloaded = 0
    for island in islands.values():
        present = [cell for cell in island.cells if cell in components]
        if not present and not island.ties:
            fault("contents", f"{island.label()} is missing: none of its {len(island.cells)} spares "
                              f"and no tie cell in the layout")
            continue

        # contents
        complete = True
        for cell in island.cells:
            component = components.get(cell)
            if component is None:
                fault("contents", f"{island.label()}: {cell} ({island.masters[cell]}) is missing")
                complete = False
            elif component.master != island.masters[cell]:
                fault("contents", f"{island.label()}: {cell} is {component.master}, "
                                  f"planned {island.masters[cell]}")
                complete = False
        spare_count += len(present)
        tie_count += len(island.ties)
        if not island.ties:
            fault("contents", f"{island.label()} has no tie cell")
            complete = False
        numbers = sorted(island.ties)
        if numbers and numbers != list(range(len(numbers))):
            fault("contents", f"{island.label()}: tie cells are numbered {numbers}, not 0 to {len(numbers) - 1}")
        for number in numbers:
            cell = island.ties[number]
            if components[cell].master != tie.name:
                fault("contents", f"{island.label()}: tie cell {cell} is {components[cell].master}, "
                                  f"planned {tie.name}")
                complete = False

        # tie cells and their nets
        drivers = {}
        for number in numbers:
            cell = island.ties[number]
            macro = macros.get(components[cell].master)
            if macro is None or len(macro.outputs()) != 1:
                continue
            output = macro.outputs()[0]
            net = layout.pin_net.get((cell, output))
            expected = f"spare_{island.name}_tie_{number}_net"
            if net is None:
                # a change can take every load of a tie cell, and the router may then drop its net
                if change is not None:
                    unloaded += 1
                else:
                    fault("inputs", f"{island.label()}: tie cell {cell} output {output} is on no net")
                continue
            if net != expected:
                fault("inputs", f"{island.label()}: tie cell {cell} drives net {net}, not {expected}")
            island.tie_nets[net] = cell
            drivers[net] = (cell, output)
        for net, driver in drivers.items():
            loads = [pin for pin in layout.net_pins[net] if pin != driver]
            if not loads:
                unloaded += 1
            if len(loads) > fanout:
                fault("fanout", f"{island.label()}: tie net {net} has {len(loads)} loads, "
                                f"more than the fanout of {fanout}")
            for instance, pin in loads:
                inside = owner.get(instance) is island and instance in components
                master = macros.get(components[instance].master) if inside else None
                if not (master and pin in master.inputs()):
                    where = f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                    fault("inputs", f"{island.label()}: tie net {net} also reaches {where}, "
                                    f"which is no spare input of the island")

        # spare pins
        for cell in present:
            macro = macros.get(components[cell].master)
            if macro is None:
                continue
            if change is not None and cell in change:
                check_gate(island, cell, change[cell], macro, layout, macros, fault)
                continue
            register = REGISTER.match(macro.name) is not None
            scan = clock = None
            for pin, (direction, use) in sorted(macro.pins.items()):
                if use in SUPPLY:
                    continue
                net = layout.pin_net.get((cell, pin))
                if direction == "INPUT":
                    if net is None:
                        fault("inputs", f"{island.label()}: input {cell}/{pin} is unconnected")
                        continue
                    if net in island.tie_nets:
                        tied += 1
                        continue
                    fault("inputs", f"{island.label()}: input {cell}/{pin} is on net {net}, "
                                    f"not a tie net of the island")
                    if register and pin in SCAN_PINS:
                        scan = scan or f"{pin} on net {net}"
                    if use == "CLOCK":
                        clock = clock or f"{pin} on net {net}"
                elif direction == "OUTPUT":
                    if net is None:
                        continue
                    connected += 1
                    fault("outputs", f"{island.label()}: output {cell}/{pin} is on net {net}")
                    for instance, load in layout.net_pins[net]:
                        load_macro = macros.get(components[instance].master) if instance in components else None
                        if load_macro is None or load not in load_macro.pins:
                            continue
                        if load in SCAN_PINS and REGISTER.match(load_macro.name):
                            scan = scan or f"{pin} drives {instance}/{load}"
                        if load_macro.pins[load][1] == "CLOCK" or use == "CLOCK":
                            clock = clock or f"{pin} drives {instance}/{load}"
                else:
                    fault("parse", f"{cell}/{pin} of {macro.name} has "
                                   f"{'direction ' + direction if direction else 'no direction'}, "
                                   f"neither input nor output")
            if scan:
                fault("scan", f"{island.label()}: {cell} is in a scan chain ({scan})")
            if clock:
                fault("clock", f"{island.label()}: {cell} is in the clock tree ({clock})")

        # placement
        members = [cell for cell in present] + list(island.ties.values())
        unplaced = [cell for cell in members if components[cell].status not in PLACED]
        for cell in unplaced:
            fault("place", f"{island.label()}: {cell} is not placed ({components[cell].status or 'no status'})")
        if unplaced or any(components[cell].master not in macros for cell in members):
            continue
        boxes = [extent(components[cell], macros[components[cell].master], units) for cell in members]
        island.centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                         (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        island.complete = complete

    offsets = []
    for island in islands.values():
        if island.centre is None:
            continue
        dx = island.centre[0] - island.place[0]
        dy = island.centre[1] - island.place[1]
        offsets.append(max(abs(dx), abs(dy)))
        if max(abs(dx), abs(dy)) > tolerance:
            fault("place", f"{island.label()}: centre ({island.centre[0]:.2f}, {island.centre[1]:.2f}) is "
                           f"off its place ({island.place[0]:g}, {island.place[1]:g}) by {dx:+.2f}, {dy:+.2f} um, "
                           f"tolerance {tolerance:.1f}")

    # registers to the nearest complete island
    centres = [island.centre for island in islands.values() if island.complete]
    registers = 0
    distances = []
    places = {}
    if not centres:
        fault("distance", "no complete island, so no register is within reach of spares")
    for name, component in components.items():
        if name.startswith("spare_") or not REGISTER.match(component.master):
            continue
        macro = macros.get(component.master)
        if macro is None or macro.size is None:
            continue
        if component.status not in LOCATED:
            fault("place", f"register {name} is not placed ({component.status or 'no status'})")
            continue
        registers += 1
        x, y = centre(component, macro, units)
        if not centres:
            places[name] = (x, y, None)
            continue
        distance = min(abs(x - island_x) + abs(y - island_y) for island_x, island_y in centres)
        distances.append((distance, name, x, y))
        places[name] = (x, y, distance)
    distances.sort(reverse=True)
    for distance, name, x, y in distances:
        if distance <= limit:
            break
        fault("distance", f"register {name} at ({x:.2f}, {y:.2f}) is {distance:.1f} um from the "
                          f"nearest complete island, limit {limit:.1f}")
    if registers == 0:
        fault("parse", "no registers in the layout")

    in_chain = sum(1 for kind, _ in faults if kind in ("scan", "clock"))
    summary = [
        f"spares: {len(islands)} islands of {len(next(iter(islands.values())).cells)} cells, "
        f"{spare_count} spares, {tie_count} tie cells",
        f"spares: {tied} inputs tied, {connected} outputs connected, "
        + ("none in a scan chain or clock tree" if in_chain == 0 else f"{in_chain} in a scan chain or clock tree"),
    ]
    if offsets:
        summary.append(f"spares: islands within {max(offsets):.1f} um of their places (tolerance {tolerance:.1f}), "
                       f"{len(offsets)} of {len(islands)} placed")
    else:
        summary.append("spares: no island placed")
    if distances:
        summary.append(f"spares: largest register-to-island distance {distances[0][0]:.1f} um at {distances[0][1]} "
                       f"(limit {limit:.1f}), {registers} registers")
    else:
        summary.append(f"spares: register distances not measured, {registers} registers")
    if plan.get("terms"):
        summary.extend(check_reach(plan["terms"], places, fault))

    if change is not None:
        order = list(dict.fromkeys(next(iter(islands.values())).masters.values()))
        used_total = []
        left_total = []
        used_islands = 0
        lines = []
        for island in islands.values():
            present = [cell for cell in island.cells if cell in components]
            used = [components[cell].master for cell in present if cell in change]
            left = [components[cell].master for cell in present if cell not in change]
            used_total += used
            left_total += left
            if used:
                used_islands += 1
                lines.append(f"spares: {island.name} uses {counts(used, order)}")
            lines.append(f"spares: {island.name} leaves {counts(left, order)}")
        summary.append(f"spares: the change uses {len(used_total)} spares in {used_islands} of {len(islands)} "
                       f"islands and leaves {len(left_total)}, {unloaded} of {tie_count} tie cells without loads")
        summary.extend(lines)
        summary.append(f"spares: used in all islands {counts(used_total, order)}")
        summary.append(f"spares: left in all islands {counts(left_total, order)}")
    return summary


def check_reach(reach, places, fault):
    """Registers of each term within their reach of a complete island, by term. A register whose reach is at
    least the plan's required reach must be within it."""
    terms = reach["terms"]
    required = reach["required"]
    owner = {}
    for name in sorted(places):
        base = name.split("$")[0]
        for term in terms:
            if not term.matches(base):
                continue
            if base in owner:
                fault("reach", f"register {name} is in terms {owner[base].name} and {term.name}")
                continue
            if base in term.registers:
                fault("reach", f"registers {term.registers[base]} and {name} of term {term.name} share the name {base}")
                continue
            owner[base] = term
            term.registers[base] = name

    lines = []
    total = inside = held = held_inside = 0
    for term in terms:
        if not term.registers:
            fault("reach", f"term {term.name} matches no register of the layout")
        if isinstance(term.reach, dict):
            for base in sorted(set(term.reach) - set(term.registers)):
                fault("reach", f"the plan gives a reach to {base} in term {term.name}, "
                               f"which is no register of the term in the layout")
        count = reached = none = must = must_reached = 0
        for base, name in sorted(term.registers.items()):
            count += 1
            if isinstance(term.reach, dict) and base not in term.reach:
                fault("reach", f"register {name} of term {term.name} has no reach in the plan")
                continue
            limit = term.reach_of(base)
            if limit is None:
                none += 1
                continue
            x, y, distance = places[name]
            within = distance is not None and distance <= limit
            reached += within
            if required is not None and limit >= required:
                must += 1
                must_reached += within
                if not within:
                    where = "no complete island" if distance is None else \
                        f"{distance:.1f} um from the nearest complete island"
                    fault("reach", f"register {name} of term {term.name} at ({x:.2f}, {y:.2f}) is {where}, "
                                   f"beyond its reach of {limit:.1f} um")
        total += count
        inside += reached
        held += must
        held_inside += must_reached
        lines.append(f"spares: {term.name}: {reached} of {count} registers in reach"
                     + (f", {must_reached} of {must} planned" if required is not None else "")
                     + (f", {none} beyond any change" if none else ""))
    planned = f", {held_inside} of {held} planned (reach {required:g} um or more)" if required is not None else ""
    return [f"spares: {inside} of {total} registers of {len(terms)} terms in reach of a complete island{planned}"] \
        + lines


def check_gate(island, cell, gate, macro, layout, macros, fault):
    """A spare the change connects: its master and every signal pin on exactly the recorded net."""
    if gate["cell"] != macro.name:
        fault("change", f"{island.label()}: {cell} is {macro.name}, the change names {gate['cell']}")
        return
    signals = sorted(pin for pin, (_, use) in macro.pins.items() if use not in SUPPLY)
    for pin in sorted(set(gate["pins"]) - set(signals)):
        fault("change", f"{island.label()}: the change names {cell}/{pin}, which is no signal pin of {macro.name}")
    for pin in signals:
        expected = gate["pins"].get(pin)
        net = layout.pin_net.get((cell, pin))
        if expected is None:
            fault("change", f"{island.label()}: {cell}/{pin} is on {f'net {net}' if net else 'no net'}, "
                            f"and the change does not list it")
        elif net != expected:
            fault("change", f"{island.label()}: {cell}/{pin} is on {f'net {net}' if net else 'no net'}, "
                            f"the change names {expected}")
        elif macro.pins[pin][0] == "OUTPUT":
            for instance, other in layout.net_pins[net]:
                other_macro = macros.get(layout.components[instance].master) if instance in layout.components else None
                if (instance, other) != (cell, pin) and other_macro and other in other_macro.outputs():
                    fault("change", f"{island.label()}: net {net} of {cell}/{pin} is also driven by "
                                    f"{instance}/{other}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="the level's spare plan, JSON")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and standard-cell LEFs")
    parser.add_argument("--macro-lef", nargs="+", default=[], help="abstracts of hardened blocks in the layout")
    parser.add_argument("--change", help="record of a metal-only change that connects spares, JSON")
    args = parser.parse_args()

    faults = []
    summary = []
    macros = {}
    try:
        for path in args.lef + args.macro_lef:
            read_lef(path, macros)
        plan, tie, islands = read_plan(args.plan, macros)
        layout = read_def(args.layout, macros)
        change = read_change(args.change) if args.change else None
    except (OSError, ReadError, ValueError) as error:
        faults.append(("parse", f"cannot read the inputs: {error}"))
    else:
        faults.extend(("parse", problem) for problem in layout.problems)
        summary = check(plan, tie, islands, layout, macros, faults, change)

    shown = defaultdict(int)
    for kind, text in faults:
        shown[kind] += 1
        if shown[kind] <= SHOWN:
            print(f"spares: FAIL {text}")
    for kind, count in shown.items():
        if count > SHOWN:
            print(f"spares: FAIL ... and {count - SHOWN} more faults of this kind ({kind})")
    for line in summary:
        print(line)
    if faults:
        print(f"spare check failed: {len(faults)} fault{'s' if len(faults) != 1 else ''}")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
