#!/usr/bin/env python3
# ============================================================================
# make_case_gds.py -- GDS of an abstract check case
# ============================================================================
"""Write the rectangles of a case in tests/cases/ as a GDS for the abstract
check's self-test. Each line is LAYER x0 y0 x1 y1 in nm, drawn in one top
cell of the given name. The layers' numbers come from the kit's technology
file, as in the check."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract import LAYERS, layer_numbers  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", default="top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    numbers = layer_numbers(args.tech)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(args.top)
    for number, line in enumerate(open(args.case), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 5 or line[0] not in LAYERS:
            sys.exit("make_case_gds: cannot read line %d of %s" % (number, args.case))
        box = db.DBox(*[float(value) / 1000.0 for value in line[1:]])
        top.shapes(layout.layer(*numbers[line[0]])).insert(box)
    layout.write(args.out)


if __name__ == "__main__":
    main()
