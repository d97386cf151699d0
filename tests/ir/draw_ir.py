#!/usr/bin/env python3
# ============================================================================
# draw_ir.py -- static drop maps of the supply nets as PNG
# ============================================================================
"""Draw the static drop of one supply net from a sign-off run's voltage file.

The file holds one row a pin (Instance, Terminal, Layer, X location,
Y location, Voltage). The die is cut into square bins, each bin shows the
worst drop of its pins, and the colour runs from dark blue (no drop) through
green and yellow to red at the scale's top. A bar along the right edge shows
the scale, and bins without pins stay grey."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_points(path, supply, ground):
    xs, ys, drops = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts if ground else supply - volts)
    if not drops:
        sys.exit("draw_ir: no pins in %s" % path)
    return np.array(xs), np.array(ys), np.array(drops)


def colours(values):
    # Piecewise-linear blue, cyan, green, yellow, red
    stops = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
    red = np.array([0, 0, 0, 255, 255])
    green = np.array([0, 200, 200, 230, 0])
    blue = np.array([140, 230, 0, 0, 0])
    values = np.clip(values, 0.0, 1.0)
    return np.stack([np.interp(values, stops, channel) for channel in (red, green, blue)],
                    axis=-1).astype(np.uint8)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its rise")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the scale")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--pixels-per-bin", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    xs, ys, drops = read_points(args.voltage, args.supply, args.ground)
    columns = int(np.ceil((xs.max() + 1e-9) / args.bin_um)) + 1
    rows = int(np.ceil((ys.max() + 1e-9) / args.bin_um)) + 1
    column = np.minimum((xs / args.bin_um).astype(int), columns - 1)
    row = np.minimum((ys / args.bin_um).astype(int), rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drops)
    worst = flat.reshape(rows, columns)

    image = colours(worst / (args.scale_mv * 1e-3))
    image[np.isinf(worst)] = (96, 96, 96)
    image = image[::-1]

    bar = colours(np.linspace(1.0, 0.0, rows))[:, None, :].repeat(max(2, columns // 40), axis=1)
    gap = np.full((rows, 2, 3), 255, dtype=np.uint8)
    image = np.concatenate([image, gap, bar], axis=1)
    image = image.repeat(args.pixels_per_bin, axis=0).repeat(args.pixels_per_bin, axis=1)
    write_png(args.out, image)

    print("draw_ir: %s worst drop %.2f mV (%.3f%%) over %d pins, scale %.1f mV, %s" % (
        args.voltage, drops.max() * 1e3,
        100.0 * drops.max() / args.supply,
        len(drops), args.scale_mv, args.out))


if __name__ == "__main__":
    main()
