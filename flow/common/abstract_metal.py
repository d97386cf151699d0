# ============================================================================
# abstract_metal.py -- the level's metal inside the openings of its abstract
# ============================================================================
"""Metal of a level's final GDS that lies inside the areas an abstract
leaves open (the windows in front of its pins, and any other opened area),
outside the pin shapes themselves.

A piece that touches a pin shape on its layer is that pin's net, and is
returned as more shape of the pin. Any other piece is returned as an
obstruction. Each piece is cut into rectangles and rounded outwards to the
abstract's 1 nm grid, so that the abstract covers all of it."""

import math
import re

import klayout.db as db


def layer_numbers(tech, names):
    """Layer and datatype of each named layer, from the technology's map."""
    text = open(tech).read()
    numbers = {}
    for name in names:
        found = re.search(r"'%s : (\d+)/(\d+)'" % name, text)
        if not found:
            raise ValueError("%s has no layer map entry for %s" % (tech, name))
        numbers[name] = (int(found.group(1)), int(found.group(2)))
    return numbers


def _box(rect, dbu):
    return db.Box(*[int(round(value / dbu)) for value in rect])


def _rectangles(polygon, dbu):
    """Rectangles that cover the polygon, in um on the 1 nm grid."""
    rects = []
    for part in polygon.decompose_trapezoids():
        box = part.bbox()
        rects.append((math.floor(box.left * dbu * 1000.0 + 1e-6) / 1000.0,
                      math.floor(box.bottom * dbu * 1000.0 + 1e-6) / 1000.0,
                      math.ceil(box.right * dbu * 1000.0 - 1e-6) / 1000.0,
                      math.ceil(box.top * dbu * 1000.0 - 1e-6) / 1000.0))
    return rects


def metal_in_openings(gds, tech, openings, pins):
    """openings: {layer: [rect]}; pins: {layer: [(pin name, rect)]}, in um.

    Returns (extensions, obstructions, counts): extensions {pin name: [(layer,
    rect)]}, obstructions {layer: [rect]} and counts {layer: (pieces of pin
    nets, other pieces)}."""
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%d top cells in %s" % (len(tops), gds))
    top = tops[0]
    dbu = layout.dbu
    numbers = layer_numbers(tech, sorted(openings))
    extensions = {}
    obstructions = {}
    counts = {}
    for layer in sorted(openings):
        opened = db.Region([_box(rect, dbu) for rect in openings[layer]])
        opened.merge()
        index = layout.find_layer(*numbers[layer])
        if index is None:
            counts[layer] = (0, 0)
            continue
        metal = db.Region(db.RecursiveShapeIterator(layout, top, index, opened, False))
        metal.merge()
        layer_pins = pins.get(layer, [])
        pin_region = db.Region([_box(rect, dbu) for _, rect in layer_pins])
        pieces = ((metal & opened) - pin_region).merged()
        own = 0
        other = 0
        for piece in pieces.each():
            near = piece.bbox()
            touched = [name for name, rect in layer_pins
                       if _box(rect, dbu).touches(near)
                       and db.Region(piece).interacting(db.Region(_box(rect, dbu))).count() > 0]
            touched = sorted(set(touched))
            if len(touched) > 1:
                raise ValueError("a piece of %s at %s touches the pins %s" % (
                    layer, piece.bbox().to_dtype(dbu), ", ".join(touched)))
            rects = _rectangles(piece, dbu)
            if touched:
                extensions.setdefault(touched[0], []).extend((layer, rect) for rect in rects)
                own += 1
            else:
                obstructions.setdefault(layer, []).extend(rects)
                other += 1
        counts[layer] = (own, other)
    return extensions, obstructions, counts


def add_pin_shapes(text, extensions):
    """The LEF text with each pin's added shapes at the end of its first port."""
    for name, shapes in sorted(extensions.items()):
        found = re.search(r"^\s*PIN %s\n(.*?)^(\s*)END\s*\n" % re.escape(name), text, re.M | re.S)
        if not found:
            raise ValueError("no port of pin %s" % name)
        lines = []
        for layer, rect in shapes:
            lines.append("      LAYER %s ;" % layer)
            lines.append("        RECT  %s ;" % " ".join("%.3f" % value for value in rect))
        text = text[:found.start(2)] + "\n".join(lines) + "\n" + text[found.start(2):]
    return text
