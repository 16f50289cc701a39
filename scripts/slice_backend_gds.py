"""Merge a routed DEF with the GDS of its cells and hardened blocks."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of standard cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and this run's own LEF files
    # The reader takes a relative LEF path from the DEF's folder and skips a file that it does
    # not find there, without an error. A block whose LEF is skipped is then placed as if it had
    # no size, so every path is made absolute and checked first.
    lef_files = [os.path.abspath(path) for path in args.lef]
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit(f"gds: no LEF file {path}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout(True)
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty the cells that the LEF drew, keeping the vias that the DEF made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the standard cells from their libraries
    for path in args.cells:
        print(f"gds: reading cells from {path}")
        layout.read(path)

    # Put each hardened block's own layout in place of its abstract
    # The block's file holds copies of the standard cells, so cells that exist already are
    # kept and the block's copies are skipped. The abstract is renamed first, so that the
    # block's top cell comes in whole, and its instances are then moved over to it.
    for entry in args.block:
        name, path = entry.split("=", 1)
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"gds: no block {name} in the DEF")
        abstract.name = f"{name}_abstract"
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        print(f"gds: reading block {name} from {path}")
        layout.read(path, block_options)
        placed = layout.cell(name)
        if placed is None:
            sys.exit(f"gds: {path} has no cell {name}")
        moved = 0
        for instance in [each for each in top.each_inst() if each.cell_index == abstract.cell_index()]:
            array = instance.cell_inst
            array.cell_index = placed.cell_index()
            top.replace(instance, array)
            moved += 1
        layout.delete_cell(abstract.cell_index())
        print(f"gds: {moved} instances of {name} placed")

    # Copy the top's tree alone into a new layout
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # Check for cells without a layout and for orphans
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: cell {cell.name} has no layout, as allowed")
            else:
                print(f"gds: error: cell {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors")

    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
