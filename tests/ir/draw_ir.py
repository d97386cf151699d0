#!/usr/bin/env python3
# ============================================================================
# draw_ir.py -- static drop maps of the supply nets as PNG
# ============================================================================
"""Draw the static drop of one supply net from a sign-off run's voltage file.

The file holds one row a pin (Instance, Terminal, Layer, X location,
Y location, Voltage). Static drop is linear in the load current, so every
drop is multiplied by the load factor. The die is cut into square bins, each
bin shows the worst drop of its pins, and the colour runs from dark blue (no
drop) through green and yellow to red at the top of the scale. Bins above the
scale are magenta and bins without pins grey. The worst pin is ringed, and
its drop, place and instance are written below the map with the run's
label."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

from bitmap_font import ADVANCE, LINE, render

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (96, 96, 96)
MAGENTA = (230, 0, 230)


def read_points(path, supply, ground):
    names, xs, ys, drops = [], [], [], []
    try:
        with open(path) as stream:
            reader = csv.DictReader(stream)
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                sys.exit("draw_ir: %s has no column %s" % (path, ", ".join(missing)))
            for row in reader:
                try:
                    volts = float(row["Voltage"])
                    xs.append(float(row["X location"]))
                    ys.append(float(row["Y location"]))
                except (TypeError, ValueError):
                    sys.exit("draw_ir: %s line %d not understood" % (path, reader.line_num))
                names.append(row["Instance"].replace("\\", ""))
                drops.append(volts if ground else supply - volts)
    except OSError as error:
        sys.exit("draw_ir: %s" % error)
    if not drops:
        sys.exit("draw_ir: no pins in %s" % path)
    return names, np.array(xs), np.array(ys), np.array(drops)


def colours(values):
    # Piecewise-linear blue, cyan, green, yellow, red
    stops = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
    red = np.array([0, 0, 0, 255, 255])
    green = np.array([0, 200, 200, 230, 0])
    blue = np.array([140, 230, 0, 0, 0])
    pixels = np.stack([np.interp(np.clip(values, 0.0, 1.0), stops, channel)
                       for channel in (red, green, blue)], axis=-1).astype(np.uint8)
    pixels[values > 1.0] = MAGENTA
    return pixels


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def put_text(canvas, text, top, left, scale):
    try:
        mask = render(text, scale)
    except ValueError as error:
        sys.exit("draw_ir: label %r: %s" % (text, error))
    height = min(mask.shape[0], canvas.shape[0] - top)
    width = min(mask.shape[1], canvas.shape[1] - left)
    canvas[top:top + height, left:left + width][mask[:height, :width]] = BLACK


def ring(image, row, column, radius):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(rows - row, columns - column)
    image[(distance >= radius - 1) & (distance < radius + 2)] = WHITE
    image[(distance >= radius) & (distance < radius + 1.5)] = BLACK


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its rise")
    parser.add_argument("--load-factor", type=float, default=1.0, help="load over the run's power")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the scale, after the load factor")
    parser.add_argument("--title", required=True)
    parser.add_argument("--label", required=True, help="the run that gave the voltage file")
    parser.add_argument("--note", action="append", default=[], help="a further line below the map")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--pixels-per-bin", type=int, default=2)
    parser.add_argument("--text-scale", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.label.strip():
        sys.exit("draw_ir: the run label is empty")

    names, xs, ys, drops = read_points(args.voltage, args.supply, args.ground)
    drops = drops * args.load_factor
    scale_volts = args.scale_mv * 1e-3

    # Worst drop of each bin
    columns = int(np.ceil((xs.max() + 1e-9) / args.bin_um)) + 1
    rows = int(np.ceil((ys.max() + 1e-9) / args.bin_um)) + 1
    column = np.minimum((xs / args.bin_um).astype(int), columns - 1)
    row = np.minimum((ys / args.bin_um).astype(int), rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drops)
    worst_bins = flat.reshape(rows, columns)

    bin_pixels = args.pixels_per_bin
    image = colours(worst_bins / scale_volts)
    image[np.isinf(worst_bins)] = GREY
    image = image[::-1].repeat(bin_pixels, axis=0).repeat(bin_pixels, axis=1)
    map_height, map_width, _ = image.shape

    # Worst pin
    worst = int(np.argmax(drops))
    ring(image, (rows - 0.5 - row[worst]) * bin_pixels, (column[worst] + 0.5) * bin_pixels, 9)

    # Scale bar, with the overflow box above it
    text = args.text_scale
    line = LINE * text
    bar_width = 16
    box = line
    gap = 10
    bar = np.empty((map_height, bar_width, 3), dtype=np.uint8)
    bar[:] = WHITE
    bar[:box] = MAGENTA
    ramp = map_height - box - gap
    bar[box + gap:] = colours(np.linspace(1.0, 0.0, ramp))[:, None, :]
    decimals = 1 if args.scale_mv >= 10 else 2
    ticks = [(fraction, "%.*f" % (decimals, fraction * args.scale_mv)) for fraction in (0, 0.25, 0.5, 0.75, 1)]
    tick_width = max(len(label) for _, label in ticks + [(0, "over")]) * ADVANCE * text

    # Canvas
    margin = 12
    captions = [
        "worst %.2f mV (%.3f%% of %.2f V) at (%.2f, %.2f) um" % (
            drops[worst] * 1e3, 100.0 * drops[worst] / args.supply, args.supply, xs[worst], ys[worst]),
        "pin of %s" % names[worst],
        "bins of %g um, grey bins hold no pin" % args.bin_um,
    ] + args.note + ["run: %s" % args.label]
    widest = max(len(caption) for caption in captions + [args.title]) * ADVANCE * text
    width = margin * 2 + max(map_width + 8 + bar_width + 6 + tick_width, widest)
    height = margin * 2 + line * 2 + map_height + 8 + line * len(captions)
    canvas = np.empty((height, width, 3), dtype=np.uint8)
    canvas[:] = WHITE

    put_text(canvas, args.title, margin, margin, text)
    top = margin + line * 2
    canvas[top:top + map_height, margin:margin + map_width] = image
    bar_left = margin + map_width + 8
    canvas[top:top + map_height, bar_left:bar_left + bar_width] = bar
    put_text(canvas, "mV", top - line, bar_left, text)
    label_left = bar_left + bar_width + 6
    put_text(canvas, "over", top + text, label_left, text)
    for fraction, label in ticks:
        tick_row = top + box + gap + int(round((1.0 - fraction) * (ramp - 1)))
        canvas[tick_row, bar_left + bar_width:label_left - 2] = BLACK
        put_text(canvas, label, tick_row - (line // 2) + text, label_left, text)
    caption_top = top + map_height + 8
    for index, caption in enumerate(captions):
        put_text(canvas, caption, caption_top + index * line, margin, text)

    write_png(args.out, canvas)
    print("draw_ir: %s x%.2f worst %.2f mV (%.3f%%) at %s (%.2f, %.2f) over %d pins, scale %.2f mV, %s" % (
        args.voltage, args.load_factor, drops[worst] * 1e3, 100.0 * drops[worst] / args.supply,
        names[worst], xs[worst], ys[worst], len(drops), args.scale_mv, args.out))


if __name__ == "__main__":
    main()
