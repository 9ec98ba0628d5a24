"""Counts the cells that the ECO added which lie in a window that sign-off's DRC checked, from the windows
that its runs leave in drc/ and the DEF files of the released and the ECO'd top."""

import argparse
import glob
import re

import klayout.db as db


def components(path):
    found = {}
    inside = False
    scale = 1000.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="DEF of the released top")
    parser.add_argument("--eco", required=True, help="DEF of the ECO'd top")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off run folders with drc/window*.gds")
    arguments = parser.parse_args()

    released = components(arguments.released)
    added = [place for name, place in components(arguments.eco).items()
             if name not in released and not place[0].startswith(("FILLER", "DECAP", "TAP"))]

    # a window's place is where its clipped diffusion shapes lie
    windows = []
    for run in arguments.runs:
        for path in glob.glob(f"{run}/drc/window*.gds"):
            layout = db.Layout()
            layout.read(path)
            layer = layout.find_layer(1, 0)
            if layer is None:
                continue
            shapes = db.Region(layout.top_cell().begin_shapes_rec(layer))
            if not shapes.is_empty():
                windows.append(shapes.bbox().to_dtype(layout.dbu))
    if not windows:
        raise SystemExit("drc windows: no window found")

    margin = 0.5
    checked = [place for place in added
               if any(box.left - margin <= place[1] <= box.right + margin
                      and box.bottom - margin <= place[2] <= box.top + margin for box in windows)]
    print(f"drc windows: {len(windows)} read, {len(checked)} of {len(added)} added cells in a checked window")


if __name__ == "__main__":
    main()
