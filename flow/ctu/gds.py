# ============================================================================
# gds.py : ctu DEF to GDS with partitions merged
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell and partition layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
    lefdef.read_lef_with_def = False

    # Cells stay empty placeholders here and get their drawn layout below.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A later file replaces a cell of the same name, so the standard cells
    # that every partition carries are kept once.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    # Library cells that the design does not use come in as extra top cells.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty)
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {sorted(empty)[:5]}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit(f"gds: the layout has several top cells: {tops}")

    layout.write(args.out)
    print(f"gds: {top.name} with {layout.cells()} cells written to {args.out}")


if __name__ == "__main__":
    main()
