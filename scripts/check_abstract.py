import argparse
import fnmatch
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 3) for value in found.groups())))
        pins[match.group(1)] = (use.group(1) if use else None, shapes)
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in block.group(1).splitlines() if block else []:
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            obstructions.setdefault(layer, [])
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            obstructions[layer].append(tuple(round(float(value), 3) for value in found.groups()))
    return (round(float(size.group(1)), 3), round(float(size.group(2)), 3)) if size else None, pins, obstructions


def read_def(path):
    die = None
    pins = {}
    scale = 1000.0
    section = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (round(values[2] - values[0], 3), round(values[3] - values[1], 3))
            elif line.startswith("PINS "):
                section = True
                name = None
                layers = []
            elif section and line.startswith("END PINS"):
                break
            elif section:
                found = re.match(r"\s*- (\S+) \+ NET", line)
                if found:
                    name = found.group(1)
                    layers = []
                    pins[name] = []
                found = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    layers.append((found.group(1), [int(value) for value in found.groups()[1:]]))
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    x, y = int(found.group(1)), int(found.group(2))
                    if found.group(3) != "N":
                        sys.exit(f"abstract: pin {name} has orientation {found.group(3)}, which this check does not read")
                    for layer, (x1, y1, x2, y2) in layers:
                        pins[name].append((layer, tuple(round(value / scale, 3) for value in (x + x1, y + y1, x + x2, y + y2))))
    return die, pins


def layer_range(text):
    first, last = re.match(r"M(\d+)-M(\d+)$", text).groups()
    return [f"M{number}" for number in range(int(first), int(last) + 1)]


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--west", nargs="+", required=True, help="pin name patterns on the west edge")
parser.add_argument("--south", nargs="+", required=True, help="pin name patterns on the south edge")
parser.add_argument("--south-end", type=float, required=True, help="east end of the south pins, um")
parser.add_argument("--corner-pin", required=True, help="the west pin that must be the southernmost")
parser.add_argument("--blocked", required=True, help="layers blocked over the whole block, as M1-M7")
parser.add_argument("--grid", required=True, help="layer whose obstructions are the grid's straps")
parser.add_argument("--supply", required=True, help="layer of the supply pins")
arguments = parser.parse_args()

size, lef_pins, obstructions = read_lef(arguments.lef)
die, def_pins = read_def(arguments.layout)
failures = []

# outline
if size != die:
    failures.append(f"size {size} against the layout's {die}")

# signal pins
signals = {name for name, (use, shapes) in lef_pins.items() if use not in ("POWER", "GROUND")}
layout_signals = {name for name in def_pins if name not in ("VDD", "VSS")}
for name in sorted(layout_signals - signals):
    failures.append(f"pin {name} of the layout is missing")
for name in sorted(signals - layout_signals):
    failures.append(f"pin {name} is not in the layout")
sides = {"west": 0, "south": 0}
west_low = None
for name in sorted(signals & layout_signals):
    shapes = lef_pins[name][1]
    if sorted(shapes) != sorted(def_pins[name]):
        failures.append(f"pin {name} has {shapes}, the layout {def_pins[name]}")
        continue
    if len(shapes) != 1:
        failures.append(f"pin {name} has {len(shapes)} shapes")
        continue
    layer, (x1, y1, x2, y2) = shapes[0]
    west = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.west)
    south = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.south)
    if west == south:
        failures.append(f"pin {name} matches {'both' if west else 'neither'} edge")
    elif west:
        sides["west"] += 1
        if x1 != 0 or layer not in ("M4", "M6"):
            failures.append(f"pin {name} is at x {x1} on {layer}, not on the west edge on M4 or M6")
        if west_low is None or y1 < west_low[1]:
            west_low = (name, y1)
    else:
        sides["south"] += 1
        if y1 != 0 or layer != "M5" or x2 > arguments.south_end:
            failures.append(f"pin {name} is at {x1}, {y1} on {layer}, not on the south edge on M5 west of {arguments.south_end}")
if west_low is None or west_low[0] != arguments.corner_pin:
    failures.append(f"the southernmost west pin is {west_low}, not {arguments.corner_pin}")

# supply pins
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in lef_pins:
        failures.append(f"no supply pin {name}")
        continue
    found_use, shapes = lef_pins[name]
    layers = {layer for layer, box in shapes}
    if found_use != use or layers != {arguments.supply}:
        failures.append(f"supply pin {name} is {found_use} on {sorted(layers)}")
    if sorted(shapes) != sorted(def_pins.get(name, [])):
        failures.append(f"supply pin {name} has {len(shapes)} shapes, the layout {len(def_pins.get(name, []))}")

# obstructions
outline = (0.0, 0.0) + size if size else None
for layer in layer_range(arguments.blocked):
    if outline not in obstructions.get(layer, []):
        failures.append(f"{layer} is not blocked over the whole block")
grid = obstructions.get(arguments.grid, [])
if not grid or outline in grid:
    failures.append(f"{arguments.grid} has {len(grid)} obstructions, not the grid's straps alone")
if obstructions.get(arguments.supply):
    failures.append(f"{arguments.supply} is obstructed over the supply pins")

print(f"abstract: {size[0]} x {size[1]} um, {sides['west']} pins west, {sides['south']} south, "
      f"corner pin {west_low[0] if west_low else None}, {len(lef_pins.get('VDD', (None, []))[1])} VDD and "
      f"{len(lef_pins.get('VSS', (None, []))[1])} VSS shapes on {arguments.supply}, "
      f"{len(grid)} straps on {arguments.grid}, {arguments.blocked} blocked")
for failure in failures[:20]:
    print(f"abstract: FAIL {failure}")
if failures:
    print(f"abstract: {len(failures)} failures")
    sys.exit(1)
print("abstract: pass")
