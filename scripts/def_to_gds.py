#!/usr/bin/env python3
# ============================================================================
# def_to_gds.py : routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with KLayout.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--layer-map", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology's LEF paths would count from the DEF's folder, so they
    # are replaced by absolute ones, or the vias are lost.
    technology = db.Technology()
    technology.load(arguments.layer_map)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.dbu = technology.dbu

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(arguments.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"def_to_gds: {len(top_cells)} top cells in {arguments.def_file}")
    top_name = top_cells[0].name

    # Cell layouts
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"def_to_gds: {cell.name} left as a black box")
    if empty:
        sys.exit(f"def_to_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    merged.write(arguments.out)
    print(f"def_to_gds: wrote {arguments.out}, top cell {top_name}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
