#!/usr/bin/env python3
# ============================================================================
# check_spacing.py -- minimum metal spacing at short edges, over the whole die
# ============================================================================
"""Measure every gap between two edges of M1, M2 and M3 over the whole die.

The kit gives these layers a minimum spacing of 18 nm between two edges,
and larger ones where an edge is short. The sign-off deck judges the 18 nm
only where no edge of the pair is shorter than 36 nm, and each larger
spacing only where no edge outside its own length range takes part. So a
gap between a short edge (a line end or the end of a via pad) and a long
one is judged by none of its rules, and the deck reads a sample of windows
on a large die. This check takes every pair of edges closer than 18 nm, of
any length, on the whole die and in every cell, and fails on any. The larger
spacings at short edges are not measured.

Each level is given as NAME=GDS. The layers' numbers come from the layer map
of the kit's technology file. The check fails on a missing file or layer, a
layer with no shapes and a GDS with more than one top cell."""

import argparse
import re
import sys
import time

import klayout.db as db

LAYERS = ("M1", "M2", "M3")


def layer_numbers(tech):
    """Layer and datatype of each checked layer, from the technology's map."""
    text = open(tech).read()
    numbers = {}
    for name in LAYERS:
        found = re.search(r"'%s : (\d+)/(\d+)'" % name, text)
        if not found:
            raise ValueError("%s has no layer map entry for %s" % (tech, name))
        numbers[name] = (int(found.group(1)), int(found.group(2)))
    return numbers


def check_level(name, gds, numbers, spacing_nm, threads, markers):
    """Gaps below the spacing on each layer; returns (failures, summary)."""
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        return ["%s: %d top cells in %s" % (name, len(tops), gds)], ""
    top = tops[0]
    extent = top.dbbox()
    store = db.DeepShapeStore()
    store.threads = threads
    distance = int(round(spacing_nm / 1000.0 / layout.dbu))
    failures = []
    counts = []
    for layer in LAYERS:
        number, datatype = numbers[layer]
        index = layout.find_layer(number, datatype)
        if index is None:
            failures.append("%s: no %s (%d/%d) in %s" % (name, layer, number, datatype, gds))
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            failures.append("%s: %s has no shapes in %s" % (name, layer, gds))
            continue
        # Each pair of edges closer than the spacing, and its marker; a gap
        # between two cells comes as two pairs, so overlapping markers are one
        # place
        pairs = list(region.space_check(distance).flatten().each())
        places = db.Region([pair.polygon(0) for pair in pairs])
        places.merge()
        found = []
        for place in places.each():
            box = place.bbox()
            gap = min(pair.distance() for pair in pairs if pair.bbox().overlaps(box) or pair.bbox().touches(box))
            found.append((box.center().x * layout.dbu, box.center().y * layout.dbu, gap * layout.dbu * 1000.0))
        found.sort()
        counts.append("%s %d" % (layer, len(found)))
        for x, y, gap in found:
            markers.append("%s %s %.3f %.3f %.1f" % (name, layer, x, y, gap))
        if found:
            failures.append("%s: %d %s gaps below %g nm, at %s%s" % (
                name, len(found), layer, spacing_nm,
                "; ".join("(%.3f, %.3f) um %.1f nm" % place for place in found[:5]),
                " and more" if len(found) > 5 else ""))
    summary = "%s (%s, extent %.3f x %.3f um): %s" % (name, gds, extent.width(), extent.height(), ", ".join(counts))
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="NAME=GDS")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--spacing", type=float, default=18.0, help="nm")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--markers", required=True, help="file for the places found")
    args = parser.parse_args()

    start = time.time()
    try:
        numbers = layer_numbers(args.tech)
    except (OSError, ValueError) as error:
        print("FAIL check-spacing: %s" % error)
        return 1
    failures = []
    summaries = []
    markers = []
    for level in args.levels:
        name, _, gds = level.partition("=")
        if not name or not gds:
            failures.append("cannot read the level %s, NAME=GDS expected" % level)
            continue
        try:
            open(gds, "rb").close()
            level_failures, summary = check_level(name, gds, numbers, args.spacing, args.threads, markers)
        except (OSError, RuntimeError) as error:
            failures.append("%s: %s" % (name, error))
            continue
        failures += level_failures
        if summary:
            summaries.append(summary)
    with open(args.markers, "w") as stream:
        stream.write("# level layer x_um y_um gap_nm\n")
        stream.write("".join(line + "\n" for line in markers))
    layers = "/".join("%s %d/%d" % (layer, *numbers[layer]) for layer in LAYERS)
    elapsed = time.time() - start
    if failures:
        print("FAIL check-spacing: %s; checked %s; %s; %.0f s" % (
            "; ".join(failures), layers, "; ".join(summaries), elapsed))
        return 1
    print("PASS check-spacing: no gap below %g nm on %s; %s; places in %s; %.0f s" % (
        args.spacing, layers, "; ".join(summaries), args.markers, elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
