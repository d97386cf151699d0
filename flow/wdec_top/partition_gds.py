#!/usr/bin/env python3
# ============================================================================
# partition_gds.py -- partition layout prepared for the top's merge
# ============================================================================
"""Prepare the partition's GDS for merging into the top.

The merge adds every cell's shapes to the cell of the same name, so the
standard cells, which the partition's GDS carries as well, would be drawn
twice. This copy empties the cells that the kit's GDS files define and the
black-box macros, so that only the partition's own wiring is added. Its via
cells keep their names, which encode their geometry, so that the partition
stays drawn as in its own GDS."""

import argparse
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the partition's GDS")
    parser.add_argument("--top", required=True, help="the partition's cell")
    parser.add_argument("--kit-gds", action="append", default=[])
    parser.add_argument("--empty", default="fake.*", help="cells that stay black boxes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit_cells = set()
    for path in args.kit_gds:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())

    layout = db.Layout()
    layout.read(args.gds)
    empty = re.compile(args.empty)
    emptied = 0
    for cell in layout.each_cell():
        if cell.name != args.top and (cell.name in kit_cells or empty.fullmatch(cell.name)):
            cell.clear_shapes()
            emptied += 1

    layout.write(args.out)
    print("partition_gds: %d cells emptied, wrote %s" % (emptied, args.out))


if __name__ == "__main__":
    main()
