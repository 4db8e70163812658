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


# A 3x5 font for the colour bar's figures and the spot labels, one string of rows a character.
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "-": "000000111000000",
    " ": "000000000000000", "m": "000000111111101", "V": "101101101101010", "H": "101101111101101",
    "C": "111100100100111", "R": "110101110101101", "W": "101101111111101", "E": "111100111100111",
}


def draw_text(rgb, x, y, text, colour, size):
    """Writes text with its top left corner at pixel (x, y), each font dot size pixels wide."""
    for index, character in enumerate(text):
        dots = FONT[character]
        for row in range(5):
            for column in range(3):
                if dots[3 * row + column] == "1":
                    left = x + (4 * index + column) * size
                    top = y + row * size
                    rgb[max(top, 0):max(top + size, 0), max(left, 0):max(left + size, 0)] = colour


def colours(level):
    """Blue at no drop through green and yellow to red at the top of the scale."""
    red = np.clip(2.0 * level, 0.0, 1.0)
    green = np.clip(2.0 - 2.0 * level, 0.0, 1.0) * np.clip(2.0 * level + 0.3, 0.0, 1.0)
    blue = np.clip(1.0 - 2.0 * level, 0.0, 1.0)
    return (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv from sign-off's ir folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the table is a ground net: drop is the rise above 0")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--hot", type=int, default=5, help="hot spots to list")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale, for maps drawn alike")
    parser.add_argument("--zoom", type=int, default=1, help="pixels per map pixel")
    parser.add_argument("--label", action="append", default=[], help="X,Y,TEXT: a label at a place in um")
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
    # Each pixel shows the worst drop in it on a scale from 0 to --scale-mv (or the worst drop), with
    # a colour bar in mV on the right.
    top = options.scale_mv / 1000 if options.scale_mv else (drops.max() if drops.max() > 0 else 1.0)
    if drops.max() > top * 1.0001:
        sys.exit(f"ir_map: the worst drop {1000 * drops.max():.3f} mV is above the scale's {1000 * top:.3f} mV")
    rgb = colours(np.clip(worst / top, 0.0, 1.0))
    rgb[worst < 0] = 255
    rgb = rgb[::-1].repeat(options.zoom, axis=0).repeat(options.zoom, axis=1)

    size = max(1, options.zoom // 2 + 1)
    for label in options.label:
        x, y, text = label.split(",", 2)
        column = int(float(x) / options.pixel * options.zoom)
        row = rgb.shape[0] - 1 - int(float(y) / options.pixel * options.zoom)
        rgb[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = 0
        left = column + 3 if column + 3 + 4 * size * len(text) < rgb.shape[1] else column - 2 - 4 * size * len(text)
        draw_text(rgb, left, max(row - 6 * size - 2, 0), text, np.array([0, 0, 0], np.uint8), size)

    height = rgb.shape[0]
    bar = np.full((height, 24 * size, 3), 255, np.uint8)
    ramp = colours(np.linspace(1.0, 0.0, height - 14 * size))
    bar[9 * size:height - 5 * size, 0:4 * size] = ramp[:, None, :]
    draw_text(bar, 0, size, "mV", np.array([0, 0, 0], np.uint8), size)
    for step in range(5):
        value = top * (4 - step) / 4
        row = 9 * size + int((height - 15 * size) * step / 4)
        draw_text(bar, 5 * size, row - 2 * size, f"{1000 * value:.2f}", np.array([0, 0, 0], np.uint8), size)
    gap = np.full((height, 2 * size, 3), 255, np.uint8)
    write_png(options.png, np.ascontiguousarray(np.concatenate([rgb, gap, bar], axis=1)))

    print(f"worst drop {1000 * drops.max():.2f} mV ({100 * drops.max() / options.supply:.3f}%), "
          f"mean {1000 * drops.mean():.2f} mV over {len(points)} instance pins")
    for x, y, drop, name in sorted(points, key=lambda p: -p[2])[:options.hot]:
        print(f"  {1000 * drop:.2f} mV at {name} ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
