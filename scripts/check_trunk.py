#!/usr/bin/env python3
"""Drawn width and spacing of the wires of a non-default rule on a routed DEF, held to the least values
that the rule must reach on the layers named."""

import argparse
import math
import re
import sys
import time
from collections import defaultdict

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s;]+|;')
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
NET_VALUES = {"NONDEFAULTRULE", "USE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "XTALK",
              "SHIELDNET", "FREQUENCY", "VOLTAGE"}
PIN_SKIPPED = {"SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PROPERTY",
               "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
COMPONENT_SKIPPED = {"UNPLACED", "EEQMASTER", "SOURCE", "WEIGHT", "REGION", "MASKSHIFT", "HALO", "ROUTEHALO",
                     "PROPERTY"}
MERGED = {"SHAPE", "STYLE", "MASK"}
IGNORED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES", "SLOTS", "SCANCHAINS", "STYLES",
                    "PINPROPERTIES"}
NEEDED_SECTIONS = ("NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
REACH = 1.0
SHOWN = 20
EPSILON = 1e-6


class ReadError(Exception):
    pass


def number(text):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"'{text}' is not a number") from None


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def turn(rect, orient):
    move = ORIENT[orient]
    return box(*move(rect[0], rect[1]), *move(rect[2], rect[3]))


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def gap(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def two_points(words):
    if len(words) != 8 or words[0] != "(" or words[3:5] != [")", "("] or words[7] != ")":
        raise ReadError(f"'{' '.join(words)}' is not two points")
    return box(*map(number, (words[1], words[2], words[5], words[6])))


def generated_via(values):
    try:
        cut_width, cut_height = values["CUTSIZE"]
        bottom, _, top = values["LAYERS"]
        space_x, space_y = values["CUTSPACING"]
        enclosure = values["ENCLOSURE"]
        rows, columns = values.get("ROWCOL", (1, 1))
        origin_x, origin_y = values.get("ORIGIN", (0, 0))
        offset = values.get("OFFSET", (0, 0, 0, 0))
        if len(enclosure) != 4 or len(offset) != 4:
            raise ValueError
    except (KeyError, ValueError):
        raise ReadError("the via rule's CUTSIZE, LAYERS, CUTSPACING, ENCLOSURE, ROWCOL, ORIGIN or OFFSET "
                        "is missing or unreadable") from None
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclose_x, enclose_y, offset_x, offset_y in ((bottom, *enclosure[0:2], *offset[0:2]),
                                                            (top, *enclosure[2:4], *offset[2:4])):
        x = origin_x + offset_x
        y = origin_y + offset_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                               x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


class Via:
    def __init__(self, name):
        self.name = name
        self.shapes = []
        self.polygons = set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = defaultdict(list)
        self.blockages = []
        self.unmeasured = []


class Technology:
    """Routing layers, vias and macros of the LEFs, in microns until scaled to the DEF's units."""

    def __init__(self, layers):
        self.layers = set(layers)
        self.routing = {}
        self.vias = {}
        self.macros = {}

    def scale(self, units):
        def rect(values):
            return tuple(round(value * units, 6) for value in values)

        self.routing = {layer: round(width * units, 6) for layer, width in self.routing.items()}
        for via in self.vias.values():
            via.shapes = [(layer, rect(values)) for layer, values in via.shapes]
        for macro in self.macros.values():
            macro.size = rect(macro.size)
            macro.origin = rect(macro.origin)
            for pin, shapes in macro.pins.items():
                macro.pins[pin] = [(layer, rect(values)) for layer, values in shapes]
            macro.blockages = [(layer, rect(values)) for layer, values in macro.blockages]

    def read(self, path):
        text = open(path).read()
        tokens = []
        starts = []
        for match in TOKEN.finditer(text):
            if match.group(0)[0] != "#":
                tokens.append(match.group(0))
                starts.append(match.start())
        count = len(tokens)

        def where(position):
            return f"{path}:{text.count(chr(10), 0, starts[min(position, count - 1)]) + 1}"

        def block_end(start, name):
            position = start
            while position + 1 < count:
                if tokens[position] == "END" and tokens[position + 1] == name:
                    return position
                position += 1
            raise ReadError(f"{where(start)}: no END {name}")

        def statements(start, end):
            found = []
            current = []
            for token in tokens[start:end]:
                if token == ";":
                    found.append(current)
                    current = []
                else:
                    current.append(token)
            if current:
                raise ReadError(f"{where(end)}: '{' '.join(current[:6])}' has no ';'")
            return found

        def rect(statement, position):
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            if len(values) != 4:
                raise ReadError(f"{where(position)}: '{' '.join(statement)}' is not one rectangle")
            return box(*map(number, values))

        def geometry(start, end, owner, macro):
            shapes = []
            layer = None
            for statement in statements(start, end):
                keyword = statement[0]
                if keyword == "LAYER":
                    layer = statement[1]
                elif keyword == "RECT":
                    if layer in self.layers:
                        shapes.append((layer, rect(statement, start)))
                elif keyword == "VIA":
                    values = statement[3:] if statement[1] == "MASK" else statement[1:]
                    via = self.vias.get(values[-1])
                    if via is None or len(values) != 3:
                        macro.unmeasured.append(f"{owner} has an unknown or unreadable VIA")
                        continue
                    for metal, shape in via.shapes:
                        if metal in self.layers:
                            shapes.append((metal, shift(shape, number(values[0]), number(values[1]))))
                elif keyword in ("POLYGON", "PATH", "ITERATE"):
                    if layer in self.layers:
                        macro.unmeasured.append(f"{owner} has a {keyword} on {layer}, which the check "
                                                f"does not measure")
                elif keyword not in ("WIDTH", "CLASS"):
                    raise ReadError(f"{where(start)}: {owner}: unexpected '{keyword}'")
            return shapes

        index = 0
        while index < count:
            keyword = tokens[index]
            if keyword == "LAYER":
                name = tokens[index + 1]
                end = block_end(index + 2, name)
                kind = None
                width = None
                for statement in statements(index + 2, end):
                    if statement[0] == "TYPE":
                        kind = statement[1]
                    elif statement[0] == "WIDTH" and width is None:
                        width = number(statement[1])
                if kind == "ROUTING":
                    if width is None:
                        raise ReadError(f"{where(index)}: routing layer {name} has no WIDTH")
                    self.routing[name] = width
                index = end + 2
            elif keyword == "VIA":
                name = tokens[index + 1]
                end = block_end(index + 2, name)
                start = index + 2
                while start < end and tokens[start].upper() in ("DEFAULT", "GENERATED"):
                    start += 1
                via = Via(name)
                layer = None
                values = {}
                for statement in statements(start, end):
                    word = statement[0]
                    if word == "LAYER":
                        layer = statement[1]
                    elif word == "RECT":
                        via.shapes.append((layer, rect(statement, start)))
                    elif word == "POLYGON":
                        via.polygons.add(layer)
                    elif word == "LAYERS":
                        values[word] = statement[1:4]
                    elif word in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                        values[word] = [number(value) for value in statement[1:]]
                    elif word == "ROWCOL":
                        values[word] = [int(number(value)) for value in statement[1:3]]
                if values:
                    via.shapes = generated_via(values)
                self.vias[name] = via
                index = end + 2
            elif keyword == "MACRO":
                name = tokens[index + 1]
                end = block_end(index + 2, name)
                macro = Macro(name)
                position = index + 2
                while position < end:
                    word = tokens[position]
                    if word == "PIN":
                        pin = tokens[position + 1]
                        pin_end = block_end(position + 2, pin)
                        inner = position + 2
                        while inner < pin_end:
                            if tokens[inner] == "PORT":
                                port_end = tokens.index("END", inner + 1)
                                macro.pins[pin].extend(geometry(inner + 1, port_end, f"{name}/{pin}", macro))
                                inner = port_end + 1
                            else:
                                inner = tokens.index(";", inner) + 1
                        position = pin_end + 2
                    elif word == "OBS":
                        obs_end = tokens.index("END", position + 1)
                        macro.blockages.extend(geometry(position + 1, obs_end, f"{name} blockage", macro))
                        position = obs_end + 1
                    else:
                        stop = tokens.index(";", position)
                        if word == "SIZE":
                            if stop - position != 4 or tokens[position + 2] != "BY":
                                raise ReadError(f"{where(position)}: unreadable SIZE of {name}")
                            macro.size = (0.0, 0.0, number(tokens[position + 1]), number(tokens[position + 3]))
                        elif word == "ORIGIN":
                            macro.origin = (number(tokens[position + 1]), number(tokens[position + 2]))
                        position = stop + 1
                if macro.size is None:
                    raise ReadError(f"{where(index)}: MACRO {name} has no SIZE")
                self.macros[name] = macro
                index = end + 2
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
                index = block_end(index + 2, tokens[index + 1]) + 2
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"):
                index = block_end(index + 1, keyword) + 2
            elif keyword == "BEGINEXT":
                index = tokens.index("ENDEXT", index) + 1
            elif keyword == "END" and index + 1 < count and tokens[index + 1] == "LIBRARY":
                return
            else:
                try:
                    index = tokens.index(";", index, index + 100) + 1
                except ValueError:
                    raise ReadError(f"{where(index)}: unexpected '{keyword}'") from None
        raise ReadError(f"{path}: no END LIBRARY")


class Shape:
    __slots__ = ("layer", "rect", "owner", "kind")

    def __init__(self, layer, rect, owner, kind):
        self.layer = layer
        self.rect = rect
        self.owner = owner
        self.kind = kind


class Wire:
    __slots__ = ("layer", "rect", "length", "width", "source")

    def __init__(self, layer, rect, length, width, source):
        self.layer = layer
        self.rect = rect
        self.length = length
        self.width = width
        self.source = source


class Net:
    def __init__(self, name):
        self.name = name
        self.wires = []
        self.shapes = []


class Layout:
    def __init__(self, technology, rule):
        self.technology = technology
        self.layers = technology.layers
        self.rule_name = rule
        self.units = None
        self.rules = {}
        self.vias = {}
        self.shapes = []
        self.trunk = {}
        self.trunk_pins = {}
        self.components = []
        self.reported = set()
        self.problems = []
        self.sections = {}

    def read(self, path):
        handlers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                    "PINS": self.read_pin, "SPECIALNETS": self.read_special_net, "NETS": self.read_net,
                    "FILLS": self.read_fill}
        section = None
        declared = read = start = 0
        statement = []
        with open(path) as layout:
            for line_number, line in enumerate(layout, 1):
                if '"' in line or "#" in line:
                    words = [word for word in TOKEN.findall(line) if word[0] != "#"]
                elif ";" in line:
                    words = line.replace(";", " ; ").split()
                else:
                    words = line.split()
                if not words:
                    continue
                if section is None:
                    keyword = words[0]
                    if keyword in handlers:
                        if keyword in self.sections:
                            self.problems.append(f"line {line_number}: a second {keyword} section")
                        if len(words) != 3 or words[2] != ";":
                            raise ReadError(f"line {line_number}: unreadable section head '{line.strip()}'")
                        section = keyword
                        declared = int(number(words[1]))
                        read = 0
                    elif keyword in IGNORED_SECTIONS:
                        section = "skip " + keyword
                    elif keyword == "BEGINEXT":
                        section = "skip ENDEXT"
                    elif keyword == "UNITS":
                        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                            raise ReadError(f"line {line_number}: unreadable UNITS statement")
                        if self.units is not None:
                            raise ReadError(f"line {line_number}: a second UNITS statement")
                        self.units = number(words[3])
                        self.technology.scale(self.units)
                    continue
                if section.startswith("skip "):
                    if words[0] == "ENDEXT" and section == "skip ENDEXT" or \
                            words[0] == "END" and words[1:2] == [section[5:]]:
                        section = None
                    continue
                if not statement:
                    if words[0] == "END":
                        if words[1:] != [section]:
                            raise ReadError(f"line {line_number}: '{line.strip()}' inside {section}")
                        if declared != read:
                            self.problems.append(f"{section} declares {declared} entries and holds {read}")
                        self.sections[section] = read
                        section = None
                        continue
                    if words[0] != "-":
                        self.problems.append(f"line {line_number}: {section} entry does not begin with '-'")
                    start = line_number
                statement.extend(words)
                if words[-1] != ";":
                    continue
                read += 1
                if self.units is None:
                    raise ReadError(f"line {start}: {section} comes before UNITS")
                try:
                    if ";" in statement[:-1]:
                        raise ReadError("';' inside the entry")
                    handlers[section](statement[:-1], start)
                except (ReadError, IndexError, KeyError, ValueError) as error:
                    name = statement[1] if len(statement) > 1 else "?"
                    detail = str(error) if isinstance(error, ReadError) else "unreadable"
                    self.problems.append(f"line {start}: {section} entry {name}: {detail}")
                statement = []
        if section is not None:
            self.problems.append(f"the DEF ends inside {section.replace('skip ', '')}")
        if self.units is None:
            self.problems.append("the DEF has no UNITS statement")
        for wanted in NEEDED_SECTIONS:
            if wanted not in self.sections:
                self.problems.append(f"the DEF has no {wanted} section")

    @staticmethod
    def groups(tokens):
        marks = [index for index, token in enumerate(tokens) if token == "+"]
        head = tokens[:marks[0]] if marks else tokens
        found = []
        for index, mark in enumerate(marks):
            group = tokens[mark + 1:marks[index + 1] if index + 1 < len(marks) else len(tokens)]
            if not group:
                raise ReadError("'+' without a keyword")
            if group[0] == "SYNTHESIZED":
                (found[-1] if found else head).extend(["+"] + group)
            elif group[0] in MERGED and found:
                found[-1].extend(group)
            else:
                found.append(group)
        return head, found

    def via(self, name):
        via = self.vias.get(name) or self.technology.vias.get(name)
        if via is None:
            raise ReadError(f"via {name} is neither in VIAS nor in the LEFs")
        return via

    def place_via(self, name, x, y, orient, owner, kind, net):
        via = self.via(name)
        if via.polygons & self.layers:
            raise ReadError(f"via {name} has a polygon on {'/'.join(sorted(via.polygons & self.layers))}, "
                            f"which the check does not measure")
        for layer, rect in via.shapes:
            if layer in self.layers:
                self.keep(Shape(layer, shift(turn(rect, orient), x, y), owner, kind), net)
        return via

    def keep(self, shape, net):
        if net is not None:
            net.shapes.append(shape)
        else:
            self.shapes.append(shape)

    def connections(self, head):
        found = []
        index = 2
        while index < len(head):
            word = head[index]
            if word == "(":
                close = head.index(")", index)
                inner = head[index + 1:close]
                if len(inner) != 2 and inner[2:] != ["+", "SYNTHESIZED"]:
                    raise ReadError(f"unreadable connection '( {' '.join(inner)} )'")
                found.append((inner[0], inner[1]))
                index = close + 1
            elif word == "MUSTJOIN":
                index += 1
            else:
                raise ReadError(f"unexpected '{word}'")
        return found

    def rule_width(self, rule, taper, layer):
        """Width, end extension and origin of a regular wire's width."""
        if rule is not None:
            if rule not in self.rules:
                raise ReadError(f"rule {rule} is not in NONDEFAULTRULES")
            entry = self.rules[rule].get(layer)
            if entry is not None:
                return entry["WIDTH"], entry.get("WIREEXT", entry["WIDTH"] / 2), \
                    f"TAPERRULE {rule}" if taper else f"rule {rule}"
        if layer not in self.technology.routing:
            raise ReadError(f"{layer} is not a routing layer of the LEFs")
        width = self.technology.routing[layer]
        if rule is None:
            source = "TAPER" if taper else "default width"
        else:
            source = f"default width, {'TAPERRULE' if taper else 'rule'} {rule} has no {layer}"
        return width, width / 2, source

    def trace(self, words, owner, rule, net, special):
        """Shapes of one wiring statement, and each wire of a checked net with its drawn width."""
        starts = [index for index, word in enumerate(words) if word == "NEW"] + [len(words)]
        begin = 0
        for end in starts:
            path = words[begin:end]
            begin = end + 1
            if not path:
                raise ReadError("empty path")
            layer = path[0]
            index = 1
            path_rule = rule
            taper = False
            if special:
                # special wires end flush at their points unless a point gives its own extension
                width = number(path[1])
                extension = 0.0
                source = "special"
                index = 2
                while index < len(path) and path[index] in ("SHAPE", "STYLE", "MASK"):
                    if path[index] == "STYLE" and layer in self.layers:
                        raise ReadError(f"STYLE on {layer} is not measured")
                    index += 2
            else:
                if path[index] == "TAPER":
                    path_rule = None
                    taper = True
                    index += 1
                elif path[index] == "TAPERRULE":
                    path_rule = path[index + 1]
                    taper = True
                    index += 2
                if path[index] == "STYLE":
                    if layer in self.layers:
                        raise ReadError(f"STYLE on {layer} is not measured")
                    index += 2
                width, extension, source = self.rule_width(path_rule, taper, layer)
            x = y = None
            point_extension = None
            kind = "special wire" if special else "wire"
            count = len(path)
            while index < count:
                word = path[index]
                if word == "(":
                    if path[index + 3] == ")":
                        given = None
                        following = index + 4
                    elif path[index + 4] == ")":
                        given = number(path[index + 3])
                        following = index + 5
                    else:
                        raise ReadError(f"unreadable point '{' '.join(path[index:index + 5])}'")
                    new_x = x if path[index + 1] == "*" else number(path[index + 1])
                    new_y = y if path[index + 2] == "*" else number(path[index + 2])
                    if new_x is None or new_y is None:
                        raise ReadError("'*' in the first point of a path")
                    if x is not None and layer in self.layers:
                        self.wire(layer, x, y, point_extension, new_x, new_y, given, width, extension,
                                  owner, kind, net, source)
                    x, y, point_extension = new_x, new_y, given
                    index = following
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if x is None or path[index + 1] != "(" or path[index + 6] != ")":
                        raise ReadError(f"unreadable RECT '{' '.join(path[index:index + 7])}'")
                    if layer in self.layers:
                        patch = box(*map(number, path[index + 2:index + 6]))
                        self.keep(Shape(layer, shift(patch, x, y), owner, "patch"), net)
                    index += 7
                elif word == "VIRTUAL":
                    if path[index + 1] != "(" or path[index + 4] != ")":
                        raise ReadError("unreadable VIRTUAL point")
                    x = x if path[index + 2] == "*" else number(path[index + 2])
                    y = y if path[index + 3] == "*" else number(path[index + 3])
                    point_extension = None
                    index += 5
                else:
                    if x is None:
                        raise ReadError(f"via {word} before the first point of a path")
                    orient = "N"
                    index += 1
                    if not special and index < count and path[index] in ORIENT:
                        orient = path[index]
                        index += 1
                    places = [(x, y)]
                    if special and index < count and path[index] == "DO":
                        if path[index + 2] != "BY" or path[index + 4] != "STEP":
                            raise ReadError(f"unreadable via array '{' '.join(path[index:index + 7])}'")
                        columns, rows, step_x, step_y = map(number, (path[index + 1], path[index + 3],
                                                                     path[index + 5], path[index + 6]))
                        places = [(x + column * step_x, y + row * step_y)
                                  for column in range(int(columns)) for row in range(int(rows))]
                        index += 7
                    via_kind = "special via" if special else "via"
                    for place_x, place_y in places:
                        via = self.place_via(word, place_x, place_y, orient, owner, via_kind, net)
                    if index < count:
                        metals = [metal for metal in dict.fromkeys(metal for metal, _ in via.shapes)
                                  if metal in self.technology.routing]
                        if layer not in metals or len(metals) != 2:
                            raise ReadError(f"via {word} does not lead on from {layer}")
                        layer = metals[1] if metals[0] == layer else metals[0]
                        if not special:
                            width, extension, source = self.rule_width(path_rule, taper, layer)
                    point_extension = None

    def wire(self, layer, x1, y1, extension1, x2, y2, extension2, width, extension, owner, kind, net, source):
        start = extension if extension1 is None else extension1
        end = extension if extension2 is None else extension2
        half = width / 2
        if y1 == y2:
            if x1 <= x2:
                rect = (x1 - start, y1 - half, x2 + end, y1 + half)
            else:
                rect = (x2 - end, y1 - half, x1 + start, y1 + half)
            length = abs(x2 - x1)
        elif x1 == x2:
            if y1 <= y2:
                rect = (x1 - half, y1 - start, x1 + half, y2 + end)
            else:
                rect = (x1 - half, y2 - end, x1 + half, y1 + start)
            length = abs(y2 - y1)
        else:
            raise ReadError(f"diagonal segment ( {x1:g} {y1:g} ) ( {x2:g} {y2:g} ) on {layer}")
        self.keep(Shape(layer, rect, owner, kind), net)
        if net is not None and kind == "wire":
            net.wires.append(Wire(layer, rect, length, width, source))

    def read_via(self, tokens, line):
        head, groups = self.groups(tokens)
        if len(head) != 2:
            raise ReadError(f"unexpected '{' '.join(head[2:])}'")
        via = Via(head[1])
        values = {}
        for group in groups:
            keyword = group[0]
            if keyword == "RECT":
                words = group[2:]
                if words[:1] == ["MASK"]:
                    words = words[2:]
                via.shapes.append((group[1], two_points(words)))
            elif keyword == "POLYGON":
                via.polygons.add(group[1])
            elif keyword in ("PATTERN", "VIARULE"):
                pass
            elif keyword == "LAYERS":
                values[keyword] = group[1:4]
            elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                values[keyword] = [number(value) for value in group[1:]]
            elif keyword == "ROWCOL":
                values[keyword] = [int(number(value)) for value in group[1:3]]
            else:
                raise ReadError(f"unexpected '+ {keyword}'")
        if values:
            via.shapes = generated_via(values)
        self.vias[via.name] = via

    def read_rule(self, tokens, line):
        head, groups = self.groups(tokens)
        if len(head) != 2:
            raise ReadError(f"unexpected '{' '.join(head[2:])}'")
        layers = {}
        for group in groups:
            if group[0] == "LAYER":
                entry = {}
                words = group[2:]
                if len(words) % 2:
                    raise ReadError(f"LAYER {group[1]}: '{' '.join(words)}' is not keywords with values")
                for keyword, value in zip(words[0::2], words[1::2]):
                    if keyword not in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                        raise ReadError(f"LAYER {group[1]}: unexpected '{keyword}'")
                    entry[keyword] = number(value)
                if "WIDTH" not in entry:
                    raise ReadError(f"LAYER {group[1]} has no WIDTH")
                layers[group[1]] = entry
            elif group[0] not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise ReadError(f"unexpected '+ {group[0]}'")
        self.rules[head[1]] = layers

    def read_component(self, tokens, line):
        head, groups = self.groups(tokens)
        if len(head) != 3:
            raise ReadError(f"'{' '.join(head)}' is not a name and a master")
        name, master = head[1], head[2]
        place = None
        for group in groups:
            keyword = group[0]
            if keyword in PLACEMENT:
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENT:
                    raise ReadError(f"unreadable placement '+ {' '.join(group)}'")
                place = (number(group[2]), number(group[3]), group[5])
            elif keyword not in COMPONENT_SKIPPED:
                raise ReadError(f"unexpected '+ {keyword}'")
        macro = self.technology.macros.get(master)
        if macro is None:
            raise ReadError(f"master {master} is not in the LEFs")
        if macro.unmeasured and master not in self.reported:
            self.reported.add(master)
            self.problems.extend(f"line {line}: master {master} of {name}: {text}" for text in macro.unmeasured)
        if not macro.blockages and not any(macro.pins.values()):
            return
        if place is None:
            raise ReadError(f"{master} has shapes on {'/'.join(sorted(self.layers))} and is not placed")
        self.components.append((name, macro, place))

    def read_pin(self, tokens, line):
        head, groups = self.groups(tokens)
        if len(head) != 2:
            raise ReadError(f"unexpected '{' '.join(head[2:])}'")
        net = None
        ports = [[[], None]]
        for group in groups:
            keyword = group[0]
            if keyword == "NET":
                net = group[1]
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword == "LAYER":
                words = group[2:]
                while words and words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    words = words[2:]
                ports[-1][0].append((group[1], two_points(words)))
            elif keyword == "POLYGON":
                if group[1] in self.layers:
                    raise ReadError(f"polygon on {group[1]}, which the check does not measure")
            elif keyword == "VIA":
                words = group[2:]
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if len(words) != 4 or words[0] != "(" or words[3] != ")":
                    raise ReadError(f"unreadable '+ {' '.join(group)}'")
                ports[-1][0].append((f"via {group[1]}", (number(words[1]), number(words[2]))))
            elif keyword in PLACEMENT:
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENT:
                    raise ReadError(f"unreadable placement '+ {' '.join(group)}'")
                ports[-1][1] = (number(group[2]), number(group[3]), group[5])
            elif keyword not in PIN_SKIPPED:
                raise ReadError(f"unexpected '+ {keyword}'")
        if net is None:
            raise ReadError("no '+ NET'")
        for shapes, place in ports:
            for layer, geometry in shapes:
                if layer.startswith("via "):
                    via = self.via(layer[4:])
                    if not any(metal in self.layers for metal, _ in via.shapes):
                        continue
                elif layer not in self.layers:
                    continue
                if place is None:
                    raise ReadError(f"a port with shapes on {'/'.join(sorted(self.layers))} is not placed")
                x, y, orient = place
                if layer.startswith("via "):
                    at_x, at_y = ORIENT[orient](*geometry)
                    self.place_via(layer[4:], x + at_x, y + at_y, orient, net, "pin", None)
                else:
                    self.shapes.append(Shape(layer, shift(turn(geometry, orient), x, y), net, "pin"))

    def read_special_net(self, tokens, line):
        head, groups = self.groups(tokens)
        owner = head[1]
        self.connections(head)
        for group in groups:
            keyword = group[0]
            if keyword in SPECIAL_WIRING:
                words = group[2:] if keyword == "SHIELD" else group[1:]
                self.trace(words, owner, None, None, True)
            elif keyword == "RECT":
                words = group[2:]
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if group[1] in self.layers:
                    self.shapes.append(Shape(group[1], two_points(words), owner, "special rectangle"))
            elif keyword == "POLYGON":
                if group[1] in self.layers:
                    raise ReadError(f"polygon on {group[1]}, which the check does not measure")
            elif keyword == "VIA":
                words = group[2:]
                if words[:1] == ["MASK"]:
                    words = words[2:]
                orient = "N"
                if words and words[0] in ORIENT:
                    orient = words[0]
                    words = words[1:]
                if not words or len(words) % 4:
                    raise ReadError(f"unreadable '+ VIA {' '.join(group[1:])}'")
                for index in range(0, len(words), 4):
                    if words[index] != "(" or words[index + 3] != ")":
                        raise ReadError(f"unreadable '+ VIA {' '.join(group[1:])}'")
                    self.place_via(group[1], number(words[index + 1]), number(words[index + 2]), orient,
                                   owner, "special via", None)
            elif keyword not in NET_VALUES and keyword != "FIXEDBUMP" and keyword != "PROPERTY":
                raise ReadError(f"unexpected '+ {keyword}'")

    def read_net(self, tokens, line):
        head, groups = self.groups(tokens)
        name = head[1]
        connections = self.connections(head)
        rule = None
        wiring = []
        for group in groups:
            keyword = group[0]
            if keyword in WIRING:
                wiring.append(group[1:])
            elif keyword in NET_VALUES:
                if len(group) != 2:
                    raise ReadError(f"unreadable '+ {' '.join(group)}'")
                if keyword == "NONDEFAULTRULE":
                    rule = group[1]
            elif keyword not in ("FIXEDBUMP", "PROPERTY"):
                raise ReadError(f"unexpected '+ {keyword}'")
        net = None
        if rule == self.rule_name:
            net = self.trunk[name] = Net(name)
            for connection in connections:
                self.trunk_pins[connection] = name
        for words in wiring:
            self.trace(words, name, rule, net, False)

    def read_fill(self, tokens, line):
        if tokens[1] == "LAYER":
            layer = tokens[2]
            index = 3
            while index < len(tokens):
                word = tokens[index]
                if word == "+":
                    index += 3 if tokens[index + 1] == "MASK" else 2
                elif word == "RECT":
                    if layer in self.layers:
                        self.shapes.append(Shape(layer, two_points(tokens[index + 1:index + 9]), "fill", "fill"))
                    index += 9
                elif word == "POLYGON":
                    if layer in self.layers:
                        raise ReadError(f"polygon on {layer}, which the check does not measure")
                    index += 1
                    while index < len(tokens) and tokens[index] == "(":
                        index += 4
                else:
                    raise ReadError(f"unexpected '{word}'")
        elif tokens[1] == "VIA":
            name = tokens[2]
            points = [word for word in tokens[3:] if word not in ("+", "OPC")]
            if points[:1] == ["MASK"]:
                points = points[2:]
            if not points or len(points) % 4 or any(points[index] != "(" or points[index + 3] != ")"
                                                    for index in range(0, len(points), 4)):
                raise ReadError(f"unreadable fill via '{' '.join(tokens[1:])}'")
            for index in range(0, len(points), 4):
                self.place_via(name, number(points[index + 1]), number(points[index + 2]), "N", "fill",
                               "fill", None)
        else:
            raise ReadError(f"unexpected '{tokens[1]}'")

    def component_shapes(self):
        for name, macro, (x, y, orient) in self.components:
            outline = turn(macro.size, orient)
            dx = x - outline[0]
            dy = y - outline[1]
            for pin, shapes in macro.pins.items():
                owner = self.trunk_pins.get((name, pin), f"{name}/{pin}")
                for layer, rect in shapes:
                    rect = shift(rect, -macro.origin[0], -macro.origin[1])
                    yield Shape(layer, shift(turn(rect, orient), dx, dy), owner, "pin")
            for layer, rect in macro.blockages:
                rect = shift(rect, -macro.origin[0], -macro.origin[1])
                yield Shape(layer, shift(turn(rect, orient), dx, dy), f"blockage of {name}", "blockage")


def microns(value, units):
    return f"{value / units:.3f}"


def place(rect, units):
    return f"({rect[0] / units:.3f} {rect[1] / units:.3f})-({rect[2] / units:.3f} {rect[3] / units:.3f})"


def describe(shape):
    return shape.owner if shape.kind == "blockage" else f"{shape.kind} of {shape.owner}"


def check(layout, args, faults):
    units = layout.units
    rule = layout.rules.get(args.rule)
    width_limit = {}
    spacing_limit = {}
    for layer in args.layers:
        width_limit[layer] = round(args.width * units, 6)
        spacing_limit[layer] = round(args.spacing * units, 6)
        if rule is None:
            continue
        entry = rule.get(layer)
        if entry is None:
            faults.append(("rule", f"rule {args.rule} has no {layer} entry"))
            continue
        if entry["WIDTH"] < width_limit[layer] - EPSILON:
            faults.append(("rule", f"rule {args.rule} gives {layer} a width of {microns(entry['WIDTH'], units)} um, "
                                   f"under {args.width:.3f}"))
        if "SPACING" not in entry:
            faults.append(("rule", f"rule {args.rule} gives {layer} no spacing"))
        elif entry["SPACING"] < spacing_limit[layer] - EPSILON:
            faults.append(("rule", f"rule {args.rule} gives {layer} a spacing of "
                                   f"{microns(entry['SPACING'], units)} um, under {args.spacing:.3f}"))
        width_limit[layer] = max(width_limit[layer], entry["WIDTH"])
        spacing_limit[layer] = max(spacing_limit[layer], entry.get("SPACING", 0.0))
    if rule is None:
        faults.append(("rule", f"rule {args.rule} is not in the DEF's NONDEFAULTRULES"))
    if not layout.trunk:
        faults.append(("nets", f"no net carries rule {args.rule}"))

    reach = max(REACH * units, 2 * max(spacing_limit.values()))
    grid = defaultdict(list)
    trunk_shapes = []
    for net in layout.trunk.values():
        for shape in net.shapes:
            index = len(trunk_shapes)
            trunk_shapes.append(shape)
            x1, y1, x2, y2 = shape.rect
            for column in range(int(x1 // reach), int(x2 // reach) + 1):
                for row in range(int(y1 // reach), int(y2 // reach) + 1):
                    grid[shape.layer, column, row].append(index)

    def near(shape):
        x1, y1, x2, y2 = shape.rect
        found = set()
        for column in range(int((x1 - reach) // reach), int((x2 + reach) // reach) + 1):
            for row in range(int((y1 - reach) // reach), int((y2 + reach) // reach) + 1):
                found.update(grid.get((shape.layer, column, row), ()))
        return found

    closest = {}
    close = defaultdict(list)

    def compare(other, candidates):
        for found in candidates:
            shape = trunk_shapes[found]
            if shape.owner == other.owner:
                continue
            distance = gap(shape.rect, other.rect)
            if distance > reach:
                continue
            if shape.owner not in closest or distance < closest[shape.owner][0]:
                closest[shape.owner] = (distance, other.owner)
            if distance < spacing_limit[shape.layer] - EPSILON:
                close[shape.owner].append((distance, shape, other))

    others = (shape for source in (layout.shapes, layout.component_shapes()) for shape in source)
    for other in others:
        if other.layer in spacing_limit:
            compare(other, near(other))

    # trunk nets against each other, each pair once and counted for both
    for index, shape in enumerate(trunk_shapes):
        for found in near(shape):
            if found <= index:
                continue
            other = trunk_shapes[found]
            if other.owner == shape.owner:
                continue
            distance = gap(shape.rect, other.rect)
            if distance > reach:
                continue
            for one, two in ((shape, other), (other, shape)):
                if one.owner not in closest or distance < closest[one.owner][0]:
                    closest[one.owner] = (distance, two.owner)
            if distance < spacing_limit[shape.layer] - EPSILON:
                close[shape.owner].append((distance, shape, other))

    rows = []
    total = short_total = 0.0
    for name in sorted(layout.trunk):
        net = layout.trunk[name]
        wires = [wire for wire in net.wires if wire.layer in width_limit]
        length = sum(wire.length for wire in wires)
        narrow = [wire for wire in wires if wire.width < width_limit[wire.layer] - EPSILON]
        short = sum(wire.length for wire in narrow)
        total += length
        short_total += short
        count = 0
        if not wires:
            faults.append(("wiring", f"{name} has no wire on {'/'.join(args.layers)}"))
            count += 1
        if narrow:
            widths = sorted({(microns(wire.width, units), wire.source) for wire in narrow})
            drawn = ", ".join(f"{width} um by {source}" for width, source in widths)
            faults.append(("width", f"{name}: {len(narrow)} of {len(wires)} wires on {'/'.join(args.layers)} "
                                    f"are narrower than the rule, {short / units:.3f} of {length / units:.3f} um "
                                    f"({drawn})"))
            count += 1
            for wire in narrow[:3]:
                faults.append(("width detail", f"{name}: {wire.layer} wire {place(wire.rect, units)} is "
                                               f"{microns(wire.width, units)} um wide ({wire.source}), "
                                               f"under {microns(width_limit[wire.layer], units)}"))
        for distance, shape, other in sorted(close[name], key=lambda entry: entry[0]):
            faults.append(("spacing", f"{name}: {shape.layer} {shape.kind} {place(shape.rect, units)} is "
                                      f"{microns(distance, units)} um from {describe(other)} "
                                      f"{place(other.rect, units)}, under "
                                      f"{microns(spacing_limit[shape.layer], units)}"))
        count += len(close[name])
        width = min((wire.width for wire in wires), default=None)
        nearest = closest.get(name)
        rows.append((name, f"{length / units:.3f}", f"{short / units:.3f}",
                     "-" if width is None else microns(width, units),
                     f">{reach / units:.3f}" if nearest is None else microns(nearest[0], units),
                     "-" if nearest is None else nearest[1], str(count)))
    return rows, total / units, short_total / units, width_limit, spacing_limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF, then the LEFs of every master in the DEF")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the nets to check")
    parser.add_argument("--width", type=float, required=True, help="least wire width, um")
    parser.add_argument("--spacing", type=float, required=True, help="least spacing to other nets, um")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"], help="layers held to the rule")
    args = parser.parse_args()

    began = time.monotonic()
    faults = []
    rows = []
    technology = Technology(args.layers)
    layout = Layout(technology, args.rule)
    try:
        for path in args.lef:
            technology.read(path)
        missing = [layer for layer in args.layers if layer not in technology.routing]
        if missing:
            raise ReadError(f"{', '.join(missing)} not a routing layer of the LEFs")
        layout.read(args.layout)
    except (OSError, ReadError, IndexError, ValueError) as error:
        faults.append(("parse", f"cannot read the inputs: {error}"))
    else:
        faults.extend(("parse", problem) for problem in layout.problems)
        rows, total, short, width_limit, spacing_limit = check(layout, args, faults)

    shown = defaultdict(int)
    for kind, text in faults:
        shown[kind] += 1
        if shown[kind] <= SHOWN:
            print(f"trunk: FAIL {text}")
    for kind, count in shown.items():
        if count > SHOWN:
            print(f"trunk: FAIL ... and {count - SHOWN} more faults of this kind ({kind})")
    if rows:
        layers = "/".join(args.layers)
        heading = ("net", f"{layers} um", "narrow um", "width um", "spacing um", "closest to", "faults")
        sizes = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
        for row in [heading] + rows:
            print("trunk: " + "  ".join(cell.ljust(size) if column in (0, 5) else cell.rjust(size)
                                        for column, (cell, size) in enumerate(zip(row, sizes))).rstrip())
        units = layout.units
        limits = ", ".join(f"{layer} width {microns(width_limit[layer], units)} spacing "
                           f"{microns(spacing_limit[layer], units)}" for layer in args.layers)
        print(f"trunk: {len(rows)} nets of rule {args.rule}, {total:.3f} um on {layers}, {short:.3f} um narrower "
              f"than the rule ({limits} um)")
    print(f"trunk: read and checked in {time.monotonic() - began:.1f} s")
    real = [fault for fault in faults if fault[0] != "width detail"]
    if faults:
        print(f"trunk check failed: {len(real)} fault{'s' if len(real) != 1 else ''}")
        return 1
    print("trunk check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
