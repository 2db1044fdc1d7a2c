#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db


def same_drawing(layout, first, second):
    if first.bbox() != second.bbox():
        return False
    for index in layout.layer_indexes():
        one = db.Region(first.begin_shapes_rec(index))
        other = db.Region(second.begin_shapes_rec(index))
        if not (one ^ other).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology's own LEF paths count from the folder of the DEF, so the whole list is
    # given here with full paths. A DEF read without them loses its vias with a warning only.
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False

    # CELL LAYOUTS
    # Every macro of the DEF takes its layout from the GDS files by name, none from its LEF.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds.py: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # SHARED CELLS
    # A block's GDS brings its own copies of the kit's cells, which come in as NAME$1. Each copy
    # that is drawn exactly as the kit's cell is replaced by it.
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match:
            continue
        original = layout.cell(match.group(1))
        if original is None:
            cell.name = match.group(1)
            continue
        if not same_drawing(layout, original, cell):
            continue
        for parent in list(cell.each_parent_inst()):
            parent.inst().cell_index = original.cell_index()
        layout.delete_cell(cell.cell_index())

    # MISSING LAYOUTS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = [layout.cell(index) for index in top.called_cells()]
    missing = sorted(cell.name for cell in used if cell.is_empty())
    empty = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if empty:
        sys.exit(f"gds.py: no layout for {len(empty)} cells: {' '.join(empty[:10])}")
    for name in missing:
        print(f"gds.py: {name} has no layout and stays empty")

    layout.write(args.out)
    print(f"gds.py: wrote {args.out}, top cell {top.name}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
