#!/usr/bin/env python3
"""Image of a supply net's static drop, from the sign-off run's voltages.

The sign-off IR check writes the voltage at every cell's supply pin
(ir/NET.voltage.csv: instance, terminal, layer, x, y, voltage in V). This
script bins the drop of each pin, in squares of 2 um, the distance of its voltage from the
rail's ideal value, into a grid over the block, keeps the worst pin of each
bin, and writes a PNG: dark blue for no drop, through green and yellow, to
red at the worst drop. A strip at the bottom shows the colour scale from 0
to the worst drop, which the script prints with the image's name. Bins with
no supply pin stay grey.

Usage: ir_map.py VOLTAGES.csv IDEAL_V SUPPLY_V OUT.png [WIDTH_PX]

IDEAL_V is the rail's own value (the supply for VDD, 0 for VSS), SUPPLY_V
the supply that the printed percentage counts against.
"""

import csv
import struct
import sys
import zlib

import numpy as np

BIN_UM = 2.0


def read_pins(path):
    xs, ys, vs = [], [], []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            vs.append(float(row["Voltage"]))
    if not xs:
        sys.exit(f"{path}: no supply pins")
    return np.array(xs), np.array(ys), np.array(vs)


def colour(values):
    """Map 0..1 to RGB along blue, cyan, green, yellow, red."""
    stops = np.array([[0.0, 0, 0, 140], [0.25, 0, 160, 255], [0.5, 0, 200, 80],
                      [0.75, 255, 220, 0], [1.0, 220, 0, 0]])
    rgb = np.empty(values.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = np.interp(values, stops[:, 0], stops[:, channel + 1])
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    path, ideal, supply, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 480
    xs, ys, vs = read_pins(path)
    drop = np.abs(vs - ideal)
    span_x, span_y = xs.max(), ys.max()
    # Bins of BIN_UM square hold a few rows of cells each, so that every bin
    # of the core holds supply pins; the image repeats each bin's colour.
    bins_x = max(1, int(np.ceil(span_x / BIN_UM)))
    bins_y = max(1, int(np.ceil(span_y / BIN_UM)))
    col = np.minimum((xs / BIN_UM).astype(int), bins_x - 1)
    row = np.minimum(((span_y - ys) / BIN_UM).astype(int), bins_y - 1)
    worst = np.full((bins_y, bins_x), -1.0)
    np.maximum.at(worst, (row, col), drop)
    height = max(1, int(round(width * span_y / span_x)))
    worst = worst[np.arange(height) * bins_y // height][:, np.arange(width) * bins_x // width]
    peak = drop.max()
    scale = worst / peak if peak > 0 else np.zeros_like(worst)
    image = colour(np.clip(scale, 0, 1))
    image[worst < 0] = (128, 128, 128)
    bar = colour(np.tile(np.linspace(0, 1, width), (12, 1)))
    gap = np.full((4, width, 3), 255, dtype=np.uint8)
    write_png(out, np.concatenate([image, gap, bar]))
    print(f"{out}: {len(vs)} pins, worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / supply:.3f}% of {supply} V)")


if __name__ == "__main__":
    main()
