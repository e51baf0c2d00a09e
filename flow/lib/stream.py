#!/usr/bin/env python3
# ============================================================================
# stream.py : GDS from a routed DEF and the kit's cell layouts
# ============================================================================
"""Stream a routed DEF to GDS with KLayout, replacing each cell's LEF
abstract by its layout from the kit. Macros named by --empty keep an empty
cell, because the kit ships no layout for them."""

import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("stream.py: the klayout module is missing; run it with $PYTHON_EXE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--empty", default="", help="regular expression of cells left empty")
    parser.add_argument("--block", action="append", default=[],
                        help="layout of a hardened block, whose cells replace those of the same name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"stream.py: {path} is missing")

    # LEF paths are given here in full; the technology file's own are relative
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream.py: {args.def_file} has no cell {args.top}")

    # Cell layouts replace the abstracts
    replaced = set()
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or cell.name in replaced:
                continue
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    # A block's layout brings its own cell tree. Read over the top's, each
    # cell of the same name is replaced: the block itself and the kit cells
    # and vias that it shares with the top.
    for path in args.block:
        if not os.path.isfile(path):
            sys.exit(f"stream.py: {path} is missing")
        block_options = kdb.LoadLayoutOptions()
        block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
        library = kdb.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        layout.read(path, block_options)
        replaced.update(names)

    # KLayout names the via cells it makes from LEF and DEF vias VIA_*
    empty = re.compile(args.empty) if args.empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in replaced or cell.name.startswith("VIA_"):
            continue
        if empty is not None and empty.fullmatch(cell.name):
            cell.clear()
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"stream.py: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    layout.write(args.out)
    print(f"stream.py: wrote {args.out} ({len(replaced)} cell layouts merged)")


if __name__ == "__main__":
    main()
