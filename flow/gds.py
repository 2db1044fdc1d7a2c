#!/usr/bin/env python3
import argparse
import collections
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


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def block_differences(library, source, layout, target, threads):
    found = []
    if source.bbox() != target.bbox():
        found.append(f"extent {target.bbox()} against {source.bbox()}")

    # Polygons are compared flat by an XOR in tiles. Labels are compared as text and position.
    expected = layer_indexes(library)
    merged = layer_indexes(layout)
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(25, 25)
    processor.dbu = layout.dbu
    results = {}
    for number, key in enumerate(sorted(set(expected) | set(merged))):
        for name, cell, indexes in (("a", source, expected), ("b", target, merged)):
            shapes = cell.begin_shapes_rec(indexes[key]) if key in indexes else db.Region()
            processor.input(f"{name}{number}", shapes)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute(f"XOR of {source.name}")

    for key in sorted(results):
        labels = []
        for cell, indexes in ((source, expected), (target, merged)):
            texts = db.Texts(cell.begin_shapes_rec(indexes[key])) if key in indexes else db.Texts()
            labels.append(collections.Counter((text.string, text.x, text.y) for text in texts.each()))
        xor = results[key]
        if not xor.is_empty() or labels[0] != labels[1]:
            found.append(f"layer {key[0]}/{key[1]}: {xor.count()} XOR shapes in {xor.bbox()}, "
                         f"labels {sum(labels[1].values())} against {sum(labels[0].values())}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--threads", type=int, default=4)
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
    # A block's GDS brings its own copies of the kit's cells and of the vias that its DEF shares
    # with the top's, which come in as NAME$1. Each copy that is drawn exactly as the cell of that
    # name is replaced by it.
    originals = {}
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match:
            continue
        original = layout.cell(match.group(1))
        if original is None:
            cell.name = match.group(1)
        elif same_drawing(layout, original, cell):
            originals[cell.cell_index()] = original.cell_index()
        else:
            print(f"gds.py: {cell.name} is drawn unlike {original.name} and keeps its own name")

    # Instances are moved through each parent's own Instance objects. ParentInstArray.inst() is a
    # detached inverse copy, and delete_cells() removes every instance still placed on a copy.
    parents = {parent for index in originals for parent in layout.cell(index).each_parent_cell()}
    for index in parents:
        for instance in list(layout.cell(index).each_inst()):
            if instance.cell_index in originals:
                instance.cell_index = originals[instance.cell_index]
    placed = [layout.cell(index).name for index in originals if not layout.cell(index).is_top()]
    if placed:
        sys.exit(f"gds.py: {len(placed)} copies are still placed: {' '.join(placed[:10])}")
    if originals:
        layout.delete_cells(list(originals))

    # MISSING LAYOUTS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = [layout.cell(index) for index in top.called_cells()]
    missing = sorted(cell.name for cell in used if cell.is_empty())
    empty = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if empty:
        sys.exit(f"gds.py: no layout for {len(empty)} cells: {' '.join(empty[:10])}")
    for name in missing:
        print(f"gds.py: {name} has no layout and stays empty")

    # BLOCK CHECK
    # A block is a top cell of a GDS file with cells below it. Its copy in the merged layout must
    # match that file on every layer, or the top's LVS finds a cell unlike its library.
    called = set(top.called_cells())
    for path, library in zip(args.gds, libraries):
        for source in library.top_cells():
            target = layout.cell(source.name)
            if source.is_leaf() or target is None or target.cell_index() not in called:
                continue
            found = block_differences(library, source, layout, target, args.threads)
            for line in found:
                print(f"gds.py: {source.name}: {line}")
            if found:
                sys.exit(f"gds.py: {source.name} differs from {path} on {len(found)} layers")
            print(f"gds.py: {source.name} matches {path}")

    # Without time stamps the same database always streams to the same bytes, so a
    # rerun of this stage leaves the later stages' keys alone.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds.py: wrote {args.out}, top cell {top.name}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
