#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_layers.py
# Global-route usage by layer and x band, with pictures
# ----------------------------------------------------------------------------
"""Read the routing-congestion heat maps that grt_trial.tcl dumps for each
layer (x0,y0,x1,y1,value in percent of capacity), print the usage by layer
and by x band, and draw one picture a layer."""

import argparse
import os
import re
import struct
import sys
import zlib


def read_map(path):
    cells = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "x0,y0,x1,y1,value (%)":
            sys.exit(f"congestion_layers: {path}: unknown header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"congestion_layers: {path}:{number}: unparsed line {line.strip()!r}")
            try:
                cells.append(tuple(float(field) for field in fields))
            except ValueError:
                sys.exit(f"congestion_layers: {path}:{number}: unparsed line {line.strip()!r}")
    if not cells:
        sys.exit(f"congestion_layers: {path}: no cells")
    return cells


def colour(value):
    # Blue through green and yellow to red at 100% and over
    ramp = [(0.0, (40, 40, 160)), (40.0, (40, 170, 90)), (70.0, (230, 220, 40)),
            (90.0, (230, 120, 30)), (100.0, (200, 20, 20))]
    if value >= ramp[-1][0]:
        return ramp[-1][1]
    for (low, first), (high, second) in zip(ramp, ramp[1:]):
        if value <= high:
            share = (value - low) / (high - low) if value > low else 0.0
            return tuple(round(a + share * (b - a)) for a, b in zip(first, second))
    return ramp[-1][1]


def write_png(path, cells, width):
    x_max = max(cell[2] for cell in cells)
    y_max = max(cell[3] for cell in cells)
    scale = width / x_max
    height = max(1, round(y_max * scale))
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for row in range(int(y0 * scale), min(height, max(int(y0 * scale) + 1, round(y1 * scale)))):
            line = pixels[height - 1 - row]
            for column in range(int(x0 * scale), min(width, max(int(x0 * scale) + 1, round(x1 * scale)))):
                line[column] = rgb
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", nargs="+", help="heat map CSV files named congestion_LAYER.csv")
    parser.add_argument("--band", type=float, default=20.0, help="x band in um")
    parser.add_argument("--pictures", help="folder for one PNG a layer")
    parser.add_argument("--width", type=int, default=500, help="picture width in pixels")
    args = parser.parse_args()

    layers = {}
    for path in args.maps:
        match = re.search(r"congestion_(\w+)\.csv$", os.path.basename(path))
        if not match:
            sys.exit(f"congestion_layers: {path}: name is not congestion_LAYER.csv")
        layers[match.group(1)] = read_map(path)

    bands = sorted({int(((x0 + x1) / 2) // args.band) for cells in layers.values() for x0, _, x1, _, _ in cells})
    print("Mean usage (%) by x band, and cells at 100% or over")
    print(f"{'layer':6s}" + "".join(f"{band * args.band:>7.0f}" for band in bands) + f"{'mean':>7s}{'>=100':>7s}")
    for name, cells in layers.items():
        sums = {band: [0.0, 0] for band in bands}
        for x0, _, x1, _, value in cells:
            entry = sums[int(((x0 + x1) / 2) // args.band)]
            entry[0] += value
            entry[1] += 1
        mean = sum(cell[4] for cell in cells) / len(cells)
        full = sum(1 for cell in cells if cell[4] >= 100.0)
        print(f"{name:6s}" + "".join(f"{sums[band][0] / sums[band][1]:7.1f}" if sums[band][1] else f"{'':7s}"
                                     for band in bands) + f"{mean:7.1f}{full:7d}")
        if args.pictures:
            os.makedirs(args.pictures, exist_ok=True)
            write_png(os.path.join(args.pictures, f"congestion_{name}.png"), cells, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
