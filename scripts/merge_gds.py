"""Streams a routed DEF to GDS, each cell an instance of its layout from the kit's GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="", help="regular expression for cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, which loses the vias of a DEF
    # read from elsewhere with no more than a warning, so every LEF is named here by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells from the LEF views are emptied, and the kit's layouts then fill those of the same name
    kit_names = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        kit_names.update(cell.name for cell in library.each_cell())
    no_layout = re.compile(args.empty) if args.empty else None
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used:
        if name in kit_names or (no_layout and no_layout.fullmatch(name)):
            layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    # The kit's other cells would stand as top cells beside the design
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = sorted(name for name in used
                     if layout.cell(name).is_empty() and not (no_layout and no_layout.fullmatch(name)))
    if missing:
        sys.exit(f"cells without a layout: {', '.join(missing[:20])}")
    blank = sorted(name for name in used if no_layout and no_layout.fullmatch(name))

    layout.write(args.output)
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    print(f"{len(used)} cells under {args.top}, {sum(counts.values())} instances in it")
    print(f"without a layout, as their LEF has no GDS: {', '.join(blank) or 'none'}")
    print(f"wrote {args.output}, database unit {layout.dbu} um")


if __name__ == "__main__":
    main()
