#!/usr/bin/env python3
# ============================================================================
# heatmap.py  Congestion map from a heat-map table to PNG
# ============================================================================
"""Draws a heat-map table (x0,y0,x1,y1,value in %) as a PNG, white at 0%
through yellow to red at 100% and dark red above, north up."""

import argparse
import csv
import struct
import sys
import zlib


def colour(value):
    if value > 100.0:
        return (110, 0, 0)
    share = max(value, 0.0) / 100.0
    if share < 0.5:
        return (255, 255, int(255 * (1.0 - 2.0 * share)))
    return (255, int(255 * (2.0 - 2.0 * share)), 0)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    args = parser.parse_args()

    cells = []
    with open(args.table) as table:
        for row in csv.DictReader(table):
            cells.append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")))
    if not cells:
        sys.exit(f"{args.table}: no gcells")

    # The last gcell of a row or column can be wider than the rest.
    widths = sorted(round(x1 - x0, 3) for x0, _, x1, _, _ in cells)
    step = max(set(widths), key=widths.count)
    columns = int(max(x1 for _, _, x1, _, _ in cells) / step)
    lines = int(max(y1 for _, _, _, y1, _ in cells) / step)
    grid = [[0.0] * columns for _ in range(lines)]
    for x0, y0, x1, y1, value in cells:
        for line in range(int(y0 / step), min(int(y1 / step + 0.5), lines)):
            for column in range(int(x0 / step), min(int(x1 / step + 0.5), columns)):
                grid[line][column] = value

    rows = []
    for line in reversed(grid):
        pixels = []
        for value in line:
            pixels.extend(colour(value) * args.scale)
        rows.extend([pixels] * args.scale)
    write_png(args.png, columns * args.scale, lines * args.scale, rows)

    values = sorted(value for *_, value in cells)
    print(f"{len(cells)} gcells of {step:.1f} um, usage median {values[len(values) // 2]:.1f}%, "
          f"95th percentile {values[int(0.95 * len(values))]:.1f}%, highest {values[-1]:.1f}%, "
          f"{sum(value > 100.0 for value in values)} over 100%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
