#!/usr/bin/env python3
# ============================================================================
# abstract.py -- partition abstract with every pin reachable
# ============================================================================
"""Open the router's abstract of the partition to the top's wires.

The router's abstract covers the whole outline with obstructions and over
the partition's own pins, so that every wire that reaches a pin shorts with
the obstruction. Its obstructions reach past the outline as far as the
partition's metal does: the supply rails on the outline and the via stacks
on them stand 17 nm past it. Those obstructions are kept, so that the top's
wires keep their spacing to that metal. On the layers of the signal pins,
a window is left over every pin on the outline's edge, from the
obstruction's outer edge to past the pin's inner end and wide enough for
the spacing of a wire to the obstruction beside it. The partition's own
metal inside a window is read from its final GDS and shown again: a piece
that touches a pin is drawn as more of that pin, and any other piece as an
obstruction. The result is the one abstract of the partition: the top's
layout reads it and it is handed to integration."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from abstract_metal import add_pin_shapes, metal_in_openings  # noqa: E402


def parse_rect(line):
    values = [float(value) for value in line.split()[1:5]]
    return values


def subtract_windows(rect, windows):
    """Pieces of rect outside every window; windows lie along its bottom edge."""
    x0, y0, x1, y1 = rect
    inside = [w for w in windows if w[0] < x1 and w[2] > x0 and w[1] < y1 and w[3] > y0]
    if not inside:
        return [rect]
    band_top = max(w[3] for w in inside)
    pieces = []
    if band_top < y1:
        pieces.append([x0, band_top, x1, y1])
    cursor = x0
    for w in sorted(inside):
        if w[0] > cursor:
            pieces.append([cursor, y0, w[0], band_top])
        cursor = max(cursor, w[2])
    if cursor < x1:
        pieces.append([cursor, y0, x1, band_top])
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", required=True, help="the partition's final GDS")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--side-margin", type=float, default=0.15, help="um beside each pin")
    parser.add_argument("--depth-margin", type=float, default=0.1, help="um past each pin's inner end")
    args = parser.parse_args()

    text = open(args.lef).read()

    # Outer edge of the obstructions below the outline, where the windows start
    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not obs:
        sys.exit("abstract: no OBS in %s" % args.lef)
    bottom = min([0.0] + [parse_rect(line.strip())[1] for line in obs.group(2).splitlines()
                          if line.strip().startswith("RECT")])

    # Signal pins on the outline's edge, by layer
    windows = {}
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer:
                x0, y0, x1, y1 = parse_rect(line)
                if y0 <= 1e-6:
                    windows.setdefault(layer, []).append(
                        [x0 - args.side_margin, bottom, x1 + args.side_margin, y1 + args.depth_margin])
                    pins.setdefault(layer, []).append((pin.group(1), [x0, y0, x1, y1]))

    # Obstructions opened, each with its full extent
    lines = []
    layer = None
    opened = 0
    for line in obs.group(2).splitlines():
        stripped = line.strip()
        if stripped.startswith("LAYER"):
            layer = stripped.split()[1]
            lines.append(line)
            continue
        if not stripped.startswith("RECT"):
            lines.append(line)
            continue
        pieces = subtract_windows(parse_rect(stripped), windows.get(layer, []))
        opened += len(pieces) - 1
        for piece in pieces:
            lines.append("     RECT  %s ;" % " ".join("%.3f" % value for value in piece))

    # The partition's metal in the windows, up to the top of the opened band
    openings = {layer: [[w[0], w[1], w[2], max(v[3] for v in rects)] for w in rects]
                for layer, rects in windows.items()}
    try:
        extensions, covers, counts = metal_in_openings(args.gds, args.tech, openings, pins)
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit("abstract: %s" % error)
    for layer in sorted(covers):
        lines.append("    LAYER %s ;" % layer)
        for rect in covers[layer]:
            lines.append("     RECT  %s ;" % " ".join("%.3f" % value for value in rect))

    result = text[:obs.start(2)] + "\n".join(lines) + "\n" + text[obs.end(2):]
    result = add_pin_shapes(result, extensions)
    with open(args.out, "w") as stream:
        stream.write(result)
    print("abstract: %d pin windows on %s from %.3f um, %d obstruction pieces added; "
          "metal in the windows: %s; wrote %s" % (
              sum(len(w) for w in windows.values()), " ".join(sorted(windows)), bottom, opened,
              ", ".join("%s %d pieces of pin nets drawn as pin shape, %d others as obstruction" % (
                  layer, own, other) for layer, (own, other) in sorted(counts.items())),
              args.out))


if __name__ == "__main__":
    main()
