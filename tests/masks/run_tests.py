#!/usr/bin/env python3
"""Mask compare against a small generated layout, its exact copy and changed copies of it."""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    # the project's interpreter may lack KLayout's module while the EDA one has it
    other = os.environ.get("PYTHON_EXE")
    if other and Path(other).resolve() != Path(sys.executable).resolve():
        os.execv(other, [other] + sys.argv)
    sys.exit("mask tests: FAIL the klayout Python module is not available")

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[1] / "scripts" / "compare_masks.py"
LAYER_FILES = [Path("/opt/orfs/flow/platforms/asap7/KLayout") / name for name in ("asap7.lyp", "asap7.lyt")]
ACTIVE, M1, M2, M2_LABEL, V1 = (11, 0), (19, 0), (20, 0), (20, 2), (21, 0)


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def place(layout, parent, child, x, y, rotation=0):
    parent.insert(db.DCellInstArray(layout.cell(child).cell_index(), db.DCplxTrans(1, rotation, False, x, y)))


def build(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    leaf = layout.create_cell("INVx1_sample")
    box(layout, leaf, ACTIVE, 0.0, 0.0, 0.216, 0.27)
    box(layout, leaf, M1, 0.081, 0.027, 0.099, 0.243)
    via = layout.create_cell("VIA_VIA12")
    box(layout, via, M1, -0.009, -0.018, 0.009, 0.018)
    box(layout, via, V1, -0.009, -0.009, 0.009, 0.009)
    box(layout, via, M2, -0.018, -0.009, 0.018, 0.009)

    block = layout.create_cell("sample_tile")
    for index in range(4):
        place(layout, block, "INVx1_sample", 0.216 * index, 0.0)
    place(layout, block, "VIA_VIA12", 0.09, 0.135)
    box(layout, block, M2, 0.0, 0.126, 0.864, 0.144)

    top = layout.create_cell("sample_top")
    place(layout, top, "sample_tile", 1.0, 1.0)
    place(layout, top, "sample_tile", 3.0, 1.0, 180)
    for x in (0.216, 0.432, 0.648):
        place(layout, top, "INVx1_sample", x, 0.27)
    for x in (0.306, 0.522):
        place(layout, top, "VIA_VIA12", x, 0.405)
    box(layout, top, M2, 0.288, 0.396, 0.540, 0.414)
    box(layout, top, M1, 0.0, 0.0, 4.0, 0.018)
    top.shapes(layout.layer(*M2_LABEL)).insert(db.DText("data_in", db.DTrans(0.3, 0.405)))
    layout.write(str(path))


def edit(path, out, change):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell("sample_top")
    change(layout, top)
    layout.write(str(out))


def move_instance(layout, top):
    for instance in top.each_inst():
        if instance.cell.name == "INVx1_sample":
            instance.transform(db.DTrans(0.054, 0.0))
            return


def remove_instance(layout, top):
    for instance in top.each_inst():
        if instance.cell.name == "INVx1_sample":
            instance.delete()
            return


def new_via(layout, top):
    place(layout, top, "VIA_VIA12", 0.738, 0.405)
    box(layout, top, M2, 0.540, 0.396, 0.756, 0.414)


def away_via(layout, top):
    place(layout, top, "VIA_VIA12", 1.8, 0.405)
    box(layout, top, M2, 1.7, 0.396, 1.9, 0.414)


def new_via_type(layout, top):
    via = layout.create_cell("VIA_VIA12_wide")
    box(layout, via, M1, -0.009, -0.036, 0.009, 0.036)
    box(layout, via, V1, -0.009, -0.009, 0.009, 0.009)
    box(layout, via, M2, -0.036, -0.009, 0.036, 0.009)
    place(layout, top, "VIA_VIA12_wide", 0.738, 0.405)


def flatten_via(layout, top):
    for instance in top.each_inst():
        if instance.cell.name == "VIA_VIA12":
            instance.flatten()
            return


def new_cell(layout, top):
    cell = layout.create_cell("BUFx2_sample")
    box(layout, cell, ACTIVE, 0.0, 0.0, 0.324, 0.27)
    place(layout, top, "BUFx2_sample", 1.6, 0.27)


def move_label(layout, top):
    labels = top.shapes(layout.layer(*M2_LABEL))
    text = next(iter(labels.each()))
    labels.replace(text, db.DText("data_in", db.DTrans(0.5, 0.405)))


METALS = ["M1", "M2", "V1"]
CASES = [
    ("exact copy", None, METALS, True, [r"masks: \d+ layers in the top, 0 differing"]),
    ("wire on an allowed layer", lambda layout, top: box(layout, top, M2, 0.540, 0.396, 0.756, 0.414), ["M2"], True,
     [r"M2\s+20/0\s+3\s+4\s+0\.0039\s+-\s+0\s+differs, allowed", r"1 differing"]),
    ("via and wire on allowed layers, named and numbered", new_via, ["M1", "20/0", "21/0"], True,
     [r"V1\s+21/0\s+2\s+3\s+0\.0003\s+-\s+0\s+differs, allowed",
      r"M1\s+19/0\s+3\s+4\s+\S+\s+-\s+0\s+differs, allowed"]),
    ("via of a new type on allowed layers", new_via_type, METALS, True,
     [r"V1\s+21/0\s+2\s+3\s+0\.0003\s+-\s+0\s+differs, allowed", r"2 via cells counted as the top's shapes"]),
    ("via drawn as boxes in the top", flatten_via, [], True, [r"0 differing"]),
    ("shape on a layer new to the layout", lambda layout, top: box(layout, top, (88, 0), 2.0, 0.27, 2.2, 0.54),
     METALS, False, [r"layer SDT 88/0 differs \(0\.0540 um2, 0 texts\) and is not allowed",
                     r"SDT\s+88/0\s+0\s+1\s"]),
    ("via on a layer not allowed", new_via, ["M2"], False,
     [r"layer V1 21/0 differs \(0\.0003 um2, 0 texts\) and is not allowed"]),
    ("via landing wholly on a cell pin", new_via, ["M2", "V1"], True,
     [r"M1\s+19/0\s+3\s+4\s+0\.0006\s+0\.0000\s+0\s+covered by cells", r"2 differing"]),
    ("via landing off the cell pins", away_via, ["M2", "V1"], False,
     [r"M1\s+19/0\s+3\s+4\s+0\.0006\s+0\.0006\s+0\s+DIFFERS", r"layer M1 19/0 differs"]),
    ("shape on a layer not allowed", lambda layout, top: box(layout, top, ACTIVE, 2.0, 0.27, 2.2, 0.54), METALS, False,
     [r"layer Active 11/0 differs \(0\.0540 um2, 0 texts\) and is not allowed"]),
    ("label moved", move_label, METALS, False, [r"layer M2\.label 20/2 differs \(0\.0000 um2, 2 texts\)"]),
    ("label moved, label layer allowed", move_label, METALS + ["M2.label"], True, [r"differs, allowed"]),
    ("instance moved", move_instance, METALS, False,
     [r"instance of INVx1_sample at r0 \*1 0\.216,0\.27 um is in the base layout only",
      r"instance of INVx1_sample at r0 \*1 0\.27,0\.27 um is in the new layout only"]),
    ("instance removed", remove_instance, METALS, False, [r"instance of INVx1_sample at .* in the base layout only"]),
    ("cell added", new_cell, METALS + ["Active"], False,
     [r"cell BUFx2_sample is in the new layout only", r"instance of BUFx2_sample at .* in the new layout only"]),
    ("child cell changed", lambda layout, top: box(layout, layout.cell("INVx1_sample"), M1, 0.0, 0.0, 0.018, 0.27),
     METALS, False, [r"cell INVx1_sample differs: 1 polygons in one layout only"]),
    ("via inside the tile changed",
     lambda layout, top: box(layout, layout.cell("VIA_VIA12"), V1, 0.0, 0.0, 0.009, 0.018), METALS, False, [r"cell VIA_VIA12 differs: 1 polygons in one layout only"]),
    ("tile wire changed", lambda layout, top: box(layout, layout.cell("sample_tile"), M2, 0.0, 0.2, 0.864, 0.218),
     METALS, False, [r"cell sample_tile differs: 1 polygons in one layout only"]),
    ("second top cell", lambda layout, top: box(layout, layout.create_cell("stray"), M2, 0.0, 0.0, 1.0, 1.0), METALS,
     False, [r"cell stray of the new layout is not placed below sample_top"]),
    ("unknown layer name", None, ["M12"], False, [r"layer M12 is neither layer/datatype nor a name"]),
    ("top cell missing", lambda layout, top: top.__setattr__("name", "other_top"), METALS, False,
     [r"has no cell sample_top"]),
    ("missing GDS", "missing", METALS, False, [r"cannot read the inputs"]),
]


def run(base, new, allowed):
    command = [sys.executable, str(CHECK), "--base", str(base), "--new", str(new), "--top", "sample_top",
               "--layers"] + [str(path) for path in LAYER_FILES] + (["--allow"] + allowed if allowed else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        base = Path(folder) / "base.gds"
        build(base)
        for title, change, allowed, passes, patterns in CASES:
            new = Path(folder) / "new.gds"
            if change == "missing":
                new = Path(folder) / "absent.gds"
            elif change:
                edit(base, new, change)
            else:
                edit(base, new, lambda layout, top: None)
            status, output = run(base, new, allowed)
            absent = [pattern for pattern in patterns if not re.search(pattern, output)]
            verdict = "mask compare passed" if passes else "mask compare failed"
            if status == (0 if passes else 1) and verdict in output and not absent:
                shown = next((line for line in output.splitlines() if "FAIL" in line), "passed")
                print(f"mask tests: pass  {title}: {shown}")
            else:
                print(f"mask tests: FAIL {title}, exit {status}, missing {absent}\n{output}")
                misses += 1
    print(f"mask tests: {len(CASES) - misses} of {len(CASES)} as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
