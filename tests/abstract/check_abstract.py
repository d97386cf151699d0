#!/usr/bin/env python3
# ============================================================================
# check_abstract.py -- every piece of a level's metal shown in its abstract
# ============================================================================
"""Compare a level's abstract with the metal of its final GDS, layer by layer.

A parent's router keeps its spacing to the obstructions and pins of the
abstract and to nothing else. So every piece of the level's metal on M1 to
M9 must lie inside the union of that layer's obstructions and pin shapes.
This check takes the metal of each layer over the whole GDS, removes every
obstruction and pin rectangle of the same layer, and fails on any metal
left, with its place and how far it lies past the die edge.

Each level is given as NAME=LEF,GDS. The layers' numbers come from the
layer map of the kit's technology file. The check fails on a missing file
or layer map entry, a LEF line that it cannot read, a LEF without a macro,
size or obstructions, a macro whose origin or foreign offset is not zero, a
GDS with more than one top cell or whose top cell is not the macro, and a
GDS without metal."""

import argparse
import re
import sys
import time

import klayout.db as db

LAYERS = tuple("M%d" % number for number in range(1, 10))

# Statements that carry no shape, by the block they stand in
SKIPPED = {
    "library": ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"),
    "macro": ("CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"),
    "pin": ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"),
    "port": ("CLASS",),
}


class LefError(ValueError):
    pass


def read_lef(path):
    """Macro name, size and the pin and obstruction rectangles of each layer,
    in um. Any statement that this reader does not know is an error."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    state = ["library"]
    layer = None
    pin = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        where = state[-1]

        def fail(why):
            raise LefError("%s line %d: %s: %s" % (path, number, why, line))

        if keyword == "END":
            if where == "library":
                if words[1:2] != ["LIBRARY"]:
                    fail("END outside a block")
                state.pop()
            elif where == "units":
                state.pop()
            elif where == "macro":
                if words[1:2] != [macro]:
                    fail("END of another macro")
                state.pop()
            elif where == "pin":
                if words[1:2] != [pin]:
                    fail("END of another pin")
                state.pop()
            else:
                state.pop()
            continue
        if where == "library":
            if keyword in SKIPPED["library"]:
                continue
            if keyword == "UNITS":
                state.append("units")
                continue
            if keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    fail("a second macro")
                macro = words[1]
                state.append("macro")
                continue
            fail("statement not read")
        if where == "units":
            if keyword == "DATABASE" and words[1] == "MICRONS":
                continue
            fail("unit not read")
        if where == "macro":
            if keyword in SKIPPED["macro"]:
                continue
            if keyword == "FOREIGN":
                if len(words) > 3 and words[3] != ";" and any(float(v) != 0.0 for v in words[2:4]):
                    fail("foreign offset not zero")
                continue
            if keyword == "ORIGIN":
                if any(float(v) != 0.0 for v in words[1:3]):
                    fail("origin not zero")
                continue
            if keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = words[1]
                state.append("pin")
                continue
            if keyword == "OBS":
                state.append("obs")
                layer = None
                continue
            fail("macro statement not read")
        if where == "pin":
            if keyword in SKIPPED["pin"] or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT":
                state.append("port")
                layer = None
                continue
            fail("pin statement not read")
        if where in ("port", "obs"):
            if where == "port" and keyword in SKIPPED["port"]:
                continue
            if keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
                continue
            if keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    fail("rectangle not read")
                x0, y0, x1, y1 = [float(value) for value in values]
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                target = pins if where == "port" else obstructions
                target.setdefault(layer, []).append(box)
                continue
            fail("shape not read")
    if state != []:
        raise LefError("%s: ends inside %s" % (path, state[-1]))
    if macro is None or size is None:
        raise LefError("%s: no macro with a size" % path)
    if not obstructions:
        raise LefError("%s: no obstructions" % path)
    return macro, size, pins, obstructions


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


def check_level(name, lef, gds, numbers, threads, markers):
    """Metal outside the abstract on each layer; returns (failures, summary)."""
    macro, (width, height), pins, obstructions = read_lef(lef)
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        return ["%s: %d top cells in %s" % (name, len(tops), gds)], ""
    top = tops[0]
    if top.name != macro:
        return ["%s: top cell %s of %s is not the macro %s of %s" % (name, top.name, gds, macro, lef)], ""
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = threads
    failures = []
    counts = []
    metal_layers = 0
    for layer in LAYERS:
        index = layout.find_layer(*numbers[layer])
        metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store)
        if metal.is_empty():
            counts.append("%s -" % layer)
            continue
        metal_layers += 1
        cover = db.Region()
        for box in obstructions.get(layer, []) + pins.get(layer, []):
            cover.insert(db.Box(*[int(round(value / dbu)) for value in box]))
        outside = (metal - cover).merged()
        places = [polygon.bbox() for polygon in outside.each()]
        places.sort(key=lambda box: (box.left, box.bottom))
        past = 0.0
        for box in places:
            x0, y0, x1, y1 = [value * dbu for value in (box.left, box.bottom, box.right, box.top)]
            beyond = max(-x0, -y0, x1 - width, y1 - height, 0.0)
            past = max(past, beyond)
            markers.append("%s %s %.3f %.3f %.3f %.3f %.1f" % (name, layer, x0, y0, x1, y1, beyond * 1000.0))
        counts.append("%s %d" % (layer, len(places)))
        if places:
            failures.append("%s: %d pieces of %s metal outside the abstract, up to %.1f nm past the die edge, at %s%s" % (
                name, len(places), layer, past * 1000.0,
                "; ".join("(%.3f, %.3f)-(%.3f, %.3f) um" % tuple(v * dbu for v in (b.left, b.bottom, b.right, b.top))
                          for b in places[:3]),
                " and more" if len(places) > 3 else ""))
    if metal_layers == 0:
        failures.append("%s: no metal on M1 to M9 in %s" % (name, gds))
    summary = "%s (%s against %s, die %.3f x %.3f um): %s" % (
        name, lef, gds, width, height, ", ".join(counts))
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="NAME=LEF,GDS")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--markers", required=True, help="file for the pieces found")
    args = parser.parse_args()

    start = time.time()
    try:
        numbers = layer_numbers(args.tech)
    except (OSError, ValueError) as error:
        print("FAIL check-abstract: %s" % error)
        return 1
    failures = []
    summaries = []
    markers = []
    for level in args.levels:
        name, _, files = level.partition("=")
        lef, _, gds = files.partition(",")
        if not name or not lef or not gds:
            failures.append("cannot read the level %s, NAME=LEF,GDS expected" % level)
            continue
        try:
            open(gds, "rb").close()
            level_failures, summary = check_level(name, lef, gds, numbers, args.threads, markers)
        except (OSError, RuntimeError, ValueError) as error:
            failures.append("%s: %s" % (name, error))
            continue
        failures += level_failures
        if summary:
            summaries.append(summary)
    with open(args.markers, "w") as stream:
        stream.write("# level layer x0_um y0_um x1_um y1_um past_die_nm\n")
        stream.write("".join(line + "\n" for line in markers))
    elapsed = time.time() - start
    if failures:
        print("FAIL check-abstract: %s; %.0f s" % ("; ".join(failures + summaries), elapsed))
        return 1
    print("PASS check-abstract: all metal on M1 to M9 inside the abstract's obstructions and pins; %s; %.0f s" % (
        "; ".join(summaries), elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
