#!/usr/bin/env python3
# ============================================================================
# top_lef.py -- top abstract with the bus bands and pins opened
# ============================================================================
"""Open the top's fully blocked abstract where the parent may route: the
given areas of a layer, every signal pin on the die edge, and the supply
pins on their bump layer.

The blocked abstract's obstructions reach past the die as far as the top's
metal does (the supply rails and via stacks on the south and north edges).
They keep that extent, and each pin window starts at their outer edge. The
top's own metal inside an opened area is read from its final GDS and shown
again: a piece that touches a pin is drawn as more of that pin, and any
other piece as an obstruction."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from abstract_metal import add_pin_shapes, metal_in_openings  # noqa: E402

EPSILON = 1e-6


def parse_rect(line):
    return [float(value) for value in line.split()[1:5]]


def subtract(rect, holes):
    """Pieces of rect outside every hole, as horizontal slabs merged upwards."""
    x0, y0, x1, y1 = rect
    holes = [h for h in holes if h[0] < x1 and h[2] > x0 and h[1] < y1 and h[3] > y0]
    if not holes:
        return [rect]
    edges = sorted({y0, y1} | {min(max(h[1], y0), y1) for h in holes}
                   | {min(max(h[3], y0), y1) for h in holes})
    pieces = []
    open_pieces = {}
    for bottom, top in zip(edges, edges[1:]):
        if top - bottom < EPSILON:
            continue
        covering = sorted((h[0], h[2]) for h in holes if h[1] < top and h[3] > bottom)
        spans = []
        cursor = x0
        for left, right in covering:
            if left > cursor:
                spans.append((cursor, min(left, x1)))
            cursor = max(cursor, right)
            if cursor >= x1:
                break
        if cursor < x1:
            spans.append((cursor, x1))
        next_open = {}
        for span in spans:
            if span in open_pieces and abs(open_pieces[span][3] - bottom) < EPSILON:
                piece = open_pieces.pop(span)
                piece[3] = top
            else:
                piece = [span[0], bottom, span[1], top]
                pieces.append(piece)
            next_open[span] = piece
        open_pieces = next_open
    return [p for p in pieces if p[2] - p[0] > EPSILON and p[3] - p[1] > EPSILON]


def pin_window(rect, width, height, extent, side, depth):
    """Window from the obstructions' outer edge to past the pin's inner end,
    wider than the pin."""
    x0, y0, x1, y1 = rect
    if x0 <= EPSILON:
        return [extent[0], y0 - side, x1 + depth, y1 + side]
    if x1 >= width - EPSILON:
        return [x0 - depth, y0 - side, extent[2], y1 + side]
    if y0 <= EPSILON:
        return [x0 - side, extent[1], x1 + side, y1 + depth]
    if y1 >= height - EPSILON:
        return [x0 - side, y0 - depth, x1 + side, extent[3]]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", required=True, help="the top's final GDS")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--open", action="append", default=[], metavar="LAYER:X0,Y0,X1,Y1",
                        help="area in um where the layer is left free")
    parser.add_argument("--supply-layer", default="M9", help="layer of the bump connection")
    parser.add_argument("--side-margin", type=float, default=0.15, help="um beside each pin")
    parser.add_argument("--depth-margin", type=float, default=0.1, help="um past each pin's inner end")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit("top_lef: no SIZE in %s" % args.lef)
    width, height = float(size.group(1)), float(size.group(2))

    # Outer edges of the obstructions, where the pin windows start
    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not obs:
        sys.exit("top_lef: no OBS in %s" % args.lef)
    rects = [parse_rect(line.strip()) for line in obs.group(2).splitlines()
             if line.strip().startswith("RECT")]
    if not rects:
        sys.exit("top_lef: no obstruction in %s" % args.lef)
    extent = [min([0.0] + [r[0] for r in rects]), min([0.0] + [r[1] for r in rects]),
              max([width] + [r[2] for r in rects]), max([height] + [r[3] for r in rects])]

    holes = {}
    for area in args.open:
        layer, _, corners = area.partition(":")
        values = [float(value) for value in corners.split(",")]
        if not layer or len(values) != 4:
            sys.exit("top_lef: cannot read --open %s" % area)
        holes.setdefault(layer, []).append(values)
    opened_areas = {layer: len(rects) for layer, rects in holes.items()}

    # Pin windows and supply straps
    windows = {}
    pins = {}
    supply_shapes = 0
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        supply = re.search(r"USE (POWER|GROUND)", pin.group(2)) is not None
        layer = None
        for line in pin.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer:
                rect = parse_rect(line)
                if supply:
                    if layer == args.supply_layer:
                        holes.setdefault(layer, []).append(rect)
                        pins.setdefault(layer, []).append((pin.group(1), rect))
                        supply_shapes += 1
                    continue
                window = pin_window(rect, width, height, extent, args.side_margin, args.depth_margin)
                if window is None:
                    sys.exit("top_lef: pin %s on %s is not on the die edge" % (pin.group(1), layer))
                holes.setdefault(layer, []).append(window)
                pins.setdefault(layer, []).append((pin.group(1), rect))
                windows[layer] = windows.get(layer, 0) + 1
    if supply_shapes == 0:
        sys.exit("top_lef: no supply pin on %s" % args.supply_layer)

    # Obstructions opened, each with its full extent
    lines = []
    layer = None
    pieces_of = {}
    for line in obs.group(2).splitlines():
        stripped = line.strip()
        if stripped.startswith("LAYER"):
            layer = stripped.split()[1]
            lines.append(line)
            continue
        if not stripped.startswith("RECT"):
            lines.append(line)
            continue
        pieces = subtract(parse_rect(stripped), holes.get(layer, []))
        pieces_of[layer] = pieces_of.get(layer, 0) + len(pieces)
        for piece in pieces:
            lines.append("     RECT  %s ;" % " ".join("%.3f" % value for value in piece))
    for layer in opened_areas:
        if layer not in pieces_of:
            sys.exit("top_lef: %s is not blocked in %s, nothing to open" % (layer, args.lef))

    # The top's own metal in every opened area
    try:
        extensions, covers, counts = metal_in_openings(args.gds, args.tech, holes, pins)
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit("top_lef: %s" % error)
    for layer in sorted(covers):
        lines.append("    LAYER %s ;" % layer)
        for rect in covers[layer]:
            lines.append("     RECT  %s ;" % " ".join("%.3f" % value for value in rect))

    result = text[:obs.start(2)] + "\n".join(lines) + "\n" + text[obs.end(2):]
    result = add_pin_shapes(result, extensions)
    with open(args.out, "w") as stream:
        stream.write(result)
    print("top_lef: %s; pin windows %s from (%.3f, %.3f)-(%.3f, %.3f) um; %d supply shapes open on %s; "
          "metal in the openings: %s; wrote %s" % (
              ", ".join("%d areas open on %s in %d pieces" % (count, layer, pieces_of[layer])
                        for layer, count in sorted(opened_areas.items())),
              ", ".join("%d on %s" % (count, layer) for layer, count in sorted(windows.items())),
              *extent, supply_shapes, args.supply_layer,
              ", ".join("%s %d pieces of pin nets drawn as pin shape, %d others as obstruction" % (
                  layer, own, other) for layer, (own, other) in sorted(counts.items())),
              args.out))


if __name__ == "__main__":
    main()
