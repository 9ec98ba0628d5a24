#!/usr/bin/env python3
"""Masks of two GDS files of one level: cells below the top must be equal, and the top's own shapes may
differ only on the layers allowed."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

# vias that the DEF reader made into cells are placed by the top like wires, so they count as the top's own
# shapes and a change of them shows on its layers
VIA_PREFIX = "VIA_"
SHOWN = 20


def read_names(paths):
    """Layer names by (layer, datatype) from layer properties (.lyp) and technology (.lyt) files."""
    names = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for label in re.findall(r"<name>\s*(\d+\s*/\s*\d+\s+[^<]+?)\s*</name>", text):
            words = label.replace("/", " ").split()
            key = (int(words[0]), int(words[1]))
            purpose = " ".join(words[3:]).lower()
            names.setdefault(key, words[2] if purpose in ("drawing", "") else f"{words[2]}.{purpose}")
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def parse_allowed(entries, names):
    by_name = defaultdict(set)
    for key, name in names.items():
        by_name[name.lower()].add(key)
    allowed = set()
    for entry in entries:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif entry.lower() in by_name:
            allowed |= by_name[entry.lower()]
        else:
            raise ValueError(f"layer {entry} is neither layer/datatype nor a name in the layer files")
    return allowed


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    vias = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith(VIA_PREFIX) and cell.child_cells() == 0:
            vias.add(cell.name)

    # cells below the top's other children must match exactly, including vias the tiles use
    kept = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name not in vias:
            kept.add(cell.name)
            kept.update(layout.cell(called).name for called in cell.called_cells())
    return layout, top, vias, kept


def compare_cells(base, new, faults):
    """Cells below the top and the top's instances of them, by KLayout's layout compare."""
    base_layout, base_top, base_vias, base_kept = base
    new_layout, new_top, new_vias, new_kept = new
    vias = base_vias | new_vias
    loose = vias - base_kept - new_kept
    top_name = base_top.name

    for name in sorted(base_kept - new_kept):
        faults.append(("cells", f"cell {name} is in the base layout only"))
    for name in sorted(new_kept - base_kept):
        faults.append(("cells", f"cell {name} is in the new layout only"))
    for layout, placed, side in ((base_layout, base_kept | base_vias, "base"),
                                 (new_layout, new_kept | new_vias, "new")):
        for cell in layout.each_cell():
            if cell.name != top_name and cell.name not in placed:
                faults.append(("cells", f"cell {cell.name} of the {side} layout is not placed below {top_name}"))

    differences = Counter()
    errors = []
    diff = db.LayoutDiff()

    # KLayout turns an exception in an event into a warning and goes on, so each one is kept to fail on
    def shape(kind):
        def record(item, properties):
            try:
                name = diff.cell_a().name
                if name != top_name and name not in loose:
                    differences[(name, kind)] += 1
            except Exception as error:
                errors.append(repr(error))
        return record

    def instance(side, layout):
        def record(array, properties):
            try:
                name = diff.cell_a().name
                placed = layout.cell(array.cell_index).name
                if name != top_name:
                    differences[(name, "instances")] += 1
                elif placed not in vias:
                    where = db.CplxTrans(layout.dbu) * array.cplx_trans * db.VCplxTrans(1 / layout.dbu)
                    faults.append(("instances", f"instance of {placed} at {where} um is in the {side} layout only"))
            except Exception as error:
                errors.append(repr(error))
        return record

    diff.on_instance_in_a_only = instance("base", base_layout)
    diff.on_instance_in_b_only = instance("new", new_layout)
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape(f"{kind}s"))
        setattr(diff, f"on_{kind}_in_b_only", shape(f"{kind}s"))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts)
    diff.compare(base_top, new_top, flags)
    if errors:
        faults.append(("cells", f"the layout compare could not run: {errors[0]}"))
    for (name, kind), count in sorted(differences.items()):
        faults.append(("cells", f"cell {name} differs: {count} {kind} in one layout only"))


def compare_layers(base, new, paths, names, allowed, faults):
    """The top's own shapes and its vias, layer by layer, and the whole layer where those differ on a layer
    not allowed."""
    for layout, top, vias, _ in (base, new):
        layout.delete_cells([child for child in top.each_child_cell() if layout.cell(child).name not in vias])
    whole_layouts = []

    # the store keeps the vias as cells, so that the V1 cut arrays are never flattened
    store = db.DeepShapeStore()
    layers = sorted({(info.layer, info.datatype) for layout in (base[0], new[0]) for info in layout.layer_infos()})
    dbu = base[0].dbu
    rows = []
    for layer in layers:
        shapes = []
        for layout, top, vias, _ in (base, new):
            index = layout.find_layer(layer[0], layer[1])
            if index is None or all(layout.cell(name).shapes(index).is_empty() for name in vias | {top.name}):
                shapes.append((db.Region(), Counter()))
                continue
            region = db.Region(top.begin_shapes_rec(index), store)
            if any(next(layout.cell(name).shapes(index).each(db.Shapes.STexts), None) for name in vias):
                texts = db.Texts(top.begin_shapes_rec(index)).each()
            else:
                texts = (shape.text for shape in top.shapes(index).each(db.Shapes.STexts))
            shapes.append((region, Counter(str(text) for text in texts)))
        (base_region, base_texts), (new_region, new_texts) = shapes
        base_count = base_region.count() + sum(base_texts.values())
        new_count = new_region.count() + sum(new_texts.values())
        if base_count == 0 and new_count == 0:
            continue
        area = (base_region ^ new_region).area() * dbu * dbu
        text_changes = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())
        name = names.get(layer, "-")

        # a via's enclosure can land wholly on a cell's pin, which leaves that layer's mask as it was; the
        # cells were deleted above, so the files are read again for this
        mask_area = None
        if area > 0 and layer not in allowed:
            if not whole_layouts:
                whole_layouts = [read_layout(path, base[1].name)[:2] for path in paths]
            whole = []
            for layout, top in whole_layouts:
                index = layout.find_layer(layer[0], layer[1])
                whole.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            mask_area = (whole[0] ^ whole[1]).area() * dbu * dbu

        if area == 0 and text_changes == 0:
            verdict = "same"
        elif layer in allowed:
            verdict = "differs, allowed"
        elif mask_area == 0 and text_changes == 0:
            verdict = "covered by cells"
        else:
            verdict = "DIFFERS"
            faults.append(("layers", f"layer {name} {layer[0]}/{layer[1]} differs ({area:.4f} um2, "
                                     f"{text_changes} texts) and is not allowed"))
        rows.append((name, f"{layer[0]}/{layer[1]}", base_count, new_count, f"{area:.4f}",
                     "-" if mask_area is None else f"{mask_area:.4f}", text_changes, verdict))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released level")
    parser.add_argument("--new", required=True, help="GDS of the changed level")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--allow", nargs="+", action="extend", default=[],
                        help="layers that may differ, as layer/datatype or by name (M2, V1, M2.label)")
    parser.add_argument("--layers", nargs="+", default=[], help="layer properties or technology files for names")
    args = parser.parse_args()

    faults = []
    rows = []
    try:
        names = read_names(args.layers)
        allowed = parse_allowed(args.allow, names)
        base = read_layout(args.base, args.top)
        new = read_layout(args.new, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"masks: FAIL cannot read the inputs: {error}")
        print("mask compare failed")
        return 1

    if abs(base[0].dbu - new[0].dbu) > 1e-12:
        faults.append(("cells", f"database units differ: {base[0].dbu} and {new[0].dbu}"))
    else:
        compare_cells(base, new, faults)
        rows = compare_layers(base, new, (args.base, args.new), names, allowed, faults)

    header = ("layer", "gds", "base shapes", "new shapes", "xor um2", "mask xor um2", "texts", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("masks: " + "  ".join(str(value).rjust(width) if 2 <= column <= 6 else str(value).ljust(width)
                                    for column, (value, width) in enumerate(zip(row, widths))).rstrip())

    shown = Counter()
    for kind, text in faults:
        shown[kind] += 1
        if shown[kind] <= SHOWN:
            print(f"masks: FAIL {text}")
    for kind, count in shown.items():
        if count > SHOWN:
            print(f"masks: FAIL ... and {count - SHOWN} more faults of this kind ({kind})")
    changed = sum(1 for row in rows if row[-1] not in ("same", "covered by cells"))
    print(f"masks: {len(rows)} layers in the top, {changed} differing, "
          f"{len(base[2] | new[2])} via cells counted as the top's shapes")
    if faults:
        print(f"mask compare failed: {len(faults)} fault{'s' if len(faults) != 1 else ''}")
        return 1
    print("mask compare passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
