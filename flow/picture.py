"""Placement picture of a DEF: cells as boxes coloured by the group whose pattern their name matches, and
the wiring of named nets as black lines."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0xfabed4, 0x469990]


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        master = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(name):
    units = 1000
    die = None
    cells = []
    pins = []
    section = None
    statement = ""
    with open(name) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = [number / units for number in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(section, statement, units, cells, pins)
                    statement = ""
    return die, cells, pins


def read_wires(name, nets):
    """Segments (x0, y0, x1, y1) in um of the regular wiring of the named nets."""
    wanted = set(nets)
    units = 1000
    segments = []
    section = False
    current = None
    with open(name) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "NETS":
                section = True
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                break
            elif section and words[0] == "-":
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
            if not (section and current):
                continue
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line.split("RECT")[0])
            # a long path goes on in the next line
            if "NEW" in words or "ROUTED" in words or words[0] == "-":
                last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    segments.append((last[0], last[1], x, y))
                else:
                    segments.append((x, y, x, y))
                last = (x, y)
    return segments


def parse_statement(section, statement, units, cells, pins):
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    words = statement.split()
    if section == "COMPONENTS" and placed:
        cells.append((words[1], words[2], int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4)))
    elif section == "PINS" and placed and "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
        pins.append((int(placed.group(2)) / units, int(placed.group(3)) / units))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", nargs="*", default=[], help="NAME=REGEX, in order of precedence")
    parser.add_argument("--skip", default="^(TAP|FILLER|DECAP)", help="masters left out")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--window", nargs=4, type=float, help="X0 Y0 X1 Y1 in um, the whole die if left out")
    parser.add_argument("--nets", nargs="*", default=[], help="nets whose wiring is drawn")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, pins = read_def(args.def_file)
    groups = [(name, re.compile(pattern)) for name, pattern in (item.split("=", 1) for item in args.group)]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = [layout.layer(index + 1, 0) for index in range(len(groups) + 5)]
    other, macro, outline, pin, wire = (len(groups), len(groups) + 1, len(groups) + 2, len(groups) + 3,
                                        len(groups) + 4)
    edge = (die[2] - die[0]) / 1000
    left, bottom, right, top_edge = die
    for frame in ((left, bottom, right, bottom + edge), (left, top_edge - edge, right, top_edge),
                  (left, bottom, left + edge, top_edge), (right - edge, bottom, right, top_edge)):
        top.shapes(layers[outline]).insert(db.DBox(*frame))

    skip = re.compile(args.skip)
    for name, master, x, y, orient in cells:
        if master not in sizes or skip.search(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        plain = name.replace("\\", "")
        layer = other
        if width > 20:
            layer = macro
        for index, (_, pattern) in enumerate(groups):
            if pattern.search(plain):
                layer = index
                break
        top.shapes(layers[layer]).insert(box)
    mark = (die[2] - die[0]) / 400
    for x, y in pins:
        top.shapes(layers[pin]).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))

    half = 0.04
    for x0, y0, x1, y1 in read_wires(args.def_file, args.nets):
        box = db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        top.shapes(layers[wire]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [COLOURS[i % len(COLOURS)] for i in range(len(groups))] + [0xc8c8c8, 0x404040, 0x000000, 0x000000,
                                                                        0x000000]
    hollow = (macro,)
    for number, colour in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if number in hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    frame = args.window or die
    view.zoom_box(db.DBox(*frame))
    height = int(args.width * (frame[3] - frame[1]) / (frame[2] - frame[0]))
    view.save_image(args.out, args.width, max(height, 100))
    for name, _ in groups:
        print(f"{name}: {COLOURS[[g[0] for g in groups].index(name) % len(COLOURS)]:06x}")


if __name__ == "__main__":
    main()
