#!/usr/bin/env python3
# GDS merge of a routed block

import argparse
import fnmatch
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of macros that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    args = parse_arguments()

    # Take the layer map, pins and labels from the platform, but the LEFs from the command line,
    # because the technology file names them relative to the DEF's folder
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    print(f"merge_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Read every cell layout into one library. A block's GDS carries its own copies of the kit's
    # cells, so a cell that is already read keeps its first layout, because merging would draw every
    # shape of it twice.
    library = db.Layout()
    load = db.LoadLayoutOptions()
    load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        library.read(path, load)

    # Replace the LEF abstract of each placed master by its layout
    macros = lef_macros(args.lef)
    placed = {layout.cell(index).name for index in top.called_cells()}
    replaced = []
    emptied = []
    missing = []
    for name in sorted(placed & macros):
        cell = layout.cell(name)
        source = library.cell(name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced.append(name)
        elif any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            cell.clear()
            emptied.append(name)
        else:
            missing.append(name)
    print(f"merge_gds: {len(replaced)} masters take their layout, {len(emptied)} stay empty ({' '.join(emptied)})")
    if missing:
        print(f"merge_gds: no layout for {len(missing)} masters: {' '.join(missing)}", file=sys.stderr)
        return 1

    # Write the top and what it calls
    save = db.SaveLayoutOptions()
    save.format = "GDS2"

    # Leave the write time out of the library and cell headers, so that a rebuild from the same
    # layout gives the same file and sign-off runs on either copy match
    save.gds2_write_timestamps = False
    save.clear_cells()
    save.add_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out} with top cell {top.name}, {len(placed)} cells below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
