#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and blocks taken from their own GDS files."""
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--technology", required=True, help="KLayout technology (.lyt) that holds the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--empty", default="", help="pattern of cells that have no layout and stay empty")
    args = parser.parse_args()

    # Cell layouts, the first file that holds a cell wins
    library = db.Layout()
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.cells:
        library.read(path, skip)

    # The LEF paths are given whole, since the technology's own count from the DEF's folder.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layouts = [library]

    # Via cells carry the design's name, so that those of a block's own GDS keep theirs.
    with open(args.def_file) as handle:
        design = next(line.split()[1] for line in handle if line.startswith("DESIGN "))
    config.via_cellname_prefix = f"{design}_VIA_"

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell but the vias must have come from the cell layouts
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or library.has_cell(cell.name):
            continue
        if cell.name.startswith(config.via_cellname_prefix):
            continue
        if args.empty and fnmatch.fnmatchcase(cell.name, args.empty):
            print(f"empty cell {cell.name}")
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # Pin shapes are drawn on the metal too, so that wires of the level above end on metal.
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        pins = top.shapes(layout.layer(info))
        target = top.shapes(metal)
        for shape in pins.each():
            target.insert(shape)

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}: {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main()
