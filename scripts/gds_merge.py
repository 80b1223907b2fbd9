#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' layouts"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    # Read the DEF with the technology's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    print(f"Reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Replace each cell's abstract by its layout
    # The DEF reader draws each LEF macro from its abstract, so those cells are cleared before the cell
    # layouts are read into them. Via cells stay as the DEF drew them.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.cells:
        print(f"Merging {path}")
        layout.read(path)

    # Drop what the cell files add beside the top
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Fail on a cell with no layout
    empty = re.compile(args.empty) if args.empty else None
    missing = []
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if cell.is_empty() and not (empty and empty.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        print(f"ERROR: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")
        return 1

    layout.write(args.gds_file)
    print(f"Wrote {args.gds_file} with {top.child_instances()} instances in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
