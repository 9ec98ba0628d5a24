"""GDS of the routed top with the tiles' own layout: the DEF's wiring and pins on the platform's layer
map, the cells' layouts, and the tile's GDS in place of its abstract."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="+", required=True, help="layouts of the hardened blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's LEF paths count from the DEF's folder, so the full list is given here instead, as
    # absolute paths
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # cells and blocks come from their own layouts: drop the LEF views read with the DEF, keep the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in args.gds:
        layout.read(name)

    # a block's GDS holds the kit's cells and vias again under the same names; its copies replace the
    # ones read so far, which are the same layouts
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in args.blocks:
        layout.read(name, block_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    faults = []
    for cell in merged.each_cell():
        if cell.is_empty():
            faults.append(f"cell {cell.name} has no layout")
        elif cell.name != args.top and cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is not placed")
    for fault in faults:
        print(f"merge: {fault}")
    if faults:
        sys.exit(f"merge: {len(faults)} faults")

    # no timestamps, so that the same layout always streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge: {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
