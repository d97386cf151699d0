#!/usr/bin/env python3
# ============================================================================
# slvt_share.py -- share of SLVT cells per level and overall
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", flags=re.M)


def masters_of_def(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    raise ValueError(f"{path} ends inside COMPONENTS")


def masters_of_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    return [match.group(1) for match in NETLIST_INSTANCE.finditer(text) if match.group(1) not in keywords]


def count(path):
    """Standard cells and SLVT cells, leaving out taps, fillers and decaps."""
    masters = masters_of_def(path) if path.endswith(".def") else masters_of_netlist(path)
    cells = 0
    slvt = 0
    for master in masters:
        flavour = CELL.search(master)
        if flavour is None or PHYSICAL.match(master):
            continue
        cells += 1
        slvt += flavour.group(1) == "SL"
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT cells.")
    parser.add_argument("--limit", type=float, required=True, help="percent of cells")
    parser.add_argument("levels", nargs="+", metavar="NAME:COPIES:FILE",
                        help="a level, how many times it stands in the chip, and its DEF or netlist")
    arguments = parser.parse_args()

    failures = 0
    uncounted = 0
    chip_cells = 0
    chip_slvt = 0
    for level in arguments.levels:
        name, copies, path = level.split(":", 2)
        try:
            cells, slvt = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL check-slvt {name}: {error}")
            uncounted += 1
            continue
        if cells == 0:
            print(f"FAIL check-slvt {name}: no standard cell in {path}")
            uncounted += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} check-slvt {name}: {share:.1f}% SLVT ({slvt} of {cells} cells, "
              f"limit {arguments.limit:g}%) in {path}")
        chip_cells += int(copies) * cells
        chip_slvt += int(copies) * slvt

    if uncounted == 0:
        share = 100.0 * chip_slvt / chip_cells
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} check-slvt all levels: {share:.1f}% SLVT ({chip_slvt} of {chip_cells} cells, "
              f"limit {arguments.limit:g}%)")
    else:
        print("FAIL check-slvt all levels: not every level could be counted")
    return 1 if failures or uncounted else 0


if __name__ == "__main__":
    sys.exit(main())
