"""GDS of hre from the final DEF and the kit's cell layouts."""

import argparse
import os
import sys

import klayout.db as db

# The layer that the platform's layer map gives cell outlines
OUTLINE = (235, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="macros that have no layout")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.macro_lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    # Read the cells' layouts, which stand in for their LEF views
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"gds: {layout.cells()} cells from {path}")

    # The macros have no layout: draw each as its outline alone, so that the GDS
    # holds no metal of theirs and a reader takes them as black boxes. Pin
    # shapes drawn from the LEF abstract would be checked as real metal, and the
    # abstract puts its signal pins 24 nm from its supply pins on M4.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.macro_resolution_mode = 1
    for path in args.macro_lef:
        config.lef_files = [os.path.abspath(args.lef[0])]
        layout = db.Layout()
        layout.read(path, options)
        outline = layout.find_layer(OUTLINE[0], OUTLINE[1])
        if outline is None:
            sys.exit(f"gds: no outline layer {OUTLINE} from {path}")
        for cell in layout.each_cell():
            for index in layout.layer_indexes():
                if index != outline:
                    cell.shapes(index).clear()
            if cell.bbox().empty():
                sys.exit(f"gds: macro {cell.name} from {path} has no outline")
        cell_layouts.append(layout)
        print(f"gds: {layout.cells()} cells from {path}, outlines only")

    # Read the DEF with the platform's layer map, each cell from its layout
    config.lef_files = [os.path.abspath(path) for path in args.lef + args.macro_lef]
    config.produce_obstructions = False
    config.macro_resolution_mode = 0
    config.macro_layouts = cell_layouts
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Stop on a cell that came out empty
    empty = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.bbox().empty():
            empty.append(child.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without shapes, such as {empty[:5]}")

    # Keep only the design's cells, then write
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.out)
    print(f"gds: {args.out}, {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
