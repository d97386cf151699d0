#!/usr/bin/env python3
# ============================================================================
# stream_gds.py -- routed DEF and cell layouts merged into GDS
# ============================================================================
"""Stream a routed DEF to GDS with the layouts of its cells.

The DEF is read with the platform's KLayout technology, every cell that it
places is emptied and filled again from the cell GDS files, and a cell left
without layout is an error unless its name matches --allow-empty."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, so they are
    # given here in full; without them the DEF's vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    routed = db.Layout()
    routed.read(args.def_file, options)
    top = routed.cell(args.top)
    if top is None:
        sys.exit("stream_gds: no cell %s in %s" % (args.top, args.def_file))

    # DEF vias come in as cells named VIA_*, which keep their shapes.
    for cell in routed.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        routed.read(path)

    merged = db.Layout()
    merged.dbu = routed.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print("stream_gds: %s has no layout and stands as a black box" % cell.name)
            else:
                print("stream_gds: %s has no layout" % cell.name)
                errors += 1
        if cell.parent_cells() == 0:
            print("stream_gds: %s is placed nowhere" % cell.name)
            errors += 1
    if errors:
        sys.exit("stream_gds: %d errors, %s not written" % (errors, args.out))

    merged.write(args.out)
    print("stream_gds: wrote %s with %d cells" % (args.out, merged.cells()))


if __name__ == "__main__":
    main()
