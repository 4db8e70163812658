#!/usr/bin/env python3
"""Draws a static IR drop map from sign-off's per-instance voltage table as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in rgb)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv from sign-off's ir folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the table is a ground net: drop is the rise above 0")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--hot", type=int, default=5, help="hot spots to list")
    options = parser.parse_args()

    points = []
    with open(options.voltages) as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_map: cannot read the line {row}")
            drop = volts if options.ground else options.supply - volts
            points.append((x, y, drop, row["Instance"]))
    if not points:
        sys.exit(f"ir_map: {options.voltages} holds no voltages")

    # GRID
    # Each pixel shows the worst drop of the instances in it, white where there is none.
    xs = np.array([p[0] for p in points])
    ys = np.array([p[1] for p in points])
    drops = np.array([p[2] for p in points])
    width = int(xs.max() / options.pixel) + 1
    height = int(ys.max() / options.pixel) + 1
    worst = np.full((height, width), -1.0)
    columns = (xs / options.pixel).astype(int)
    rows = (ys / options.pixel).astype(int)
    np.maximum.at(worst, (rows, columns), drops)

    # COLOURS
    # Blue at no drop through green and yellow to red at the worst drop.
    top = drops.max() if drops.max() > 0 else 1.0
    level = np.clip(worst / top, 0.0, 1.0)
    red = np.clip(2.0 * level, 0.0, 1.0)
    green = np.clip(2.0 - 2.0 * level, 0.0, 1.0) * np.clip(2.0 * level + 0.3, 0.0, 1.0)
    blue = np.clip(1.0 - 2.0 * level, 0.0, 1.0)
    rgb = (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)
    rgb[worst < 0] = 255
    write_png(options.png, rgb[::-1])

    print(f"worst drop {1000 * drops.max():.2f} mV ({100 * drops.max() / options.supply:.3f}%), "
          f"mean {1000 * drops.mean():.2f} mV over {len(points)} instance pins")
    for x, y, drop, name in sorted(points, key=lambda p: -p[2])[:options.hot]:
        print(f"  {1000 * drop:.2f} mV at {name} ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
