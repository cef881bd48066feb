#!/usr/bin/env python3
# ============================================================================
# gds.py  GDS of the harness from its DEF and cell layouts
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="cell libraries first, then blocks")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Cells of the DEF stay empty placeholders, which each GDS then fills.
    # A cell that an earlier GDS has filled keeps that layout, so the block's
    # own copies of the standard cells do not add to the kit's.
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)

    # Every cell under the top has a layout, but those allowed to stay empty.
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    save_options = db.SaveLayoutOptions()
    save_options.select_cell(top.cell_index())
    layout.write(args.out, save_options)
    print(f"gds: {top.name} with {len(top.called_cells())} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
