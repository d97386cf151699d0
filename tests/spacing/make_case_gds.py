#!/usr/bin/env python3
# ============================================================================
# make_case_gds.py -- GDS of a spacing check case
# ============================================================================
"""Write the rectangles of a case in tests/cases/ as a GDS for the spacing
check's self-test. Each line is CELL LAYER x0 y0 x1 y1 in nm; the cell "top"
is the top cell, and any other cell is placed once in it at the origin. The
layers' numbers come from the kit's technology file, as in the check."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spacing import layer_numbers  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    numbers = layer_numbers(args.tech)
    layout = db.Layout()
    layout.dbu = 0.00025
    cells = {"top": layout.create_cell("top")}
    for number, line in enumerate(open(args.case), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 6 or line[1] not in numbers:
            sys.exit("make_case_gds: cannot read line %d of %s" % (number, args.case))
        cell_name, layer = line[0], line[1]
        if cell_name not in cells:
            cells[cell_name] = layout.create_cell(cell_name)
            cells["top"].insert(db.CellInstArray(cells[cell_name].cell_index(), db.Trans()))
        box = db.DBox(*[float(value) / 1000.0 for value in line[2:]])
        cells[cell_name].shapes(layout.layer(*numbers[layer])).insert(box)
    layout.write(args.out)


if __name__ == "__main__":
    main()
