#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("-o", "--output", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF files are named in full, because the technology file's own list counts from
    # the DEF's folder and loses every via when the DEF lies elsewhere.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"window_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"window_gds: no cell {args.top} in {args.def_file}")

    # Empty every cell but the top and the vias, then load the cells' layouts in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        print(f"window_gds: merging {gds}")
        layout.read(gds)

    # Keep the top and what it places
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Refuse cells without a layout, but those allowed to stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    kept = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged.cell(args.top).cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            kept.append(cell.name)
        else:
            empty.append(cell.name)
    for name in kept:
        print(f"window_gds: {name} has no layout and stays an empty cell")
    if empty:
        for name in empty:
            print(f"window_gds: no layout for {name}")
        sys.exit(f"window_gds: FAIL, {len(empty)} cells without a layout")

    merged.write(args.output)
    print(f"window_gds: wrote {args.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
