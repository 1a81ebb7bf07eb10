#!/usr/bin/env python3
"""Congestion map: cell density from a DEF in grey, macros in blue, the global router's overflow markers in red."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path


def read_def(path, macro_names):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise SystemExit(f"{path}: no COMPONENTS section")
    cells = []
    for item in body.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((master, int(x) / units, int(y) / units))
    return die, cells


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", Path(path).read_text(), re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            block = re.search(r"CLASS BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_markers(path):
    text = Path(path).read_text()
    return [tuple(map(float, box)) for box in
            re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--markers", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_path, sizes)
    scale = args.um_per_pixel
    left, bottom, right, top = args.window or die
    width = int((right - left) / scale) + 1
    height = int((top - bottom) / scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        x0, x1, y0, y1 = x0 - left, x1 - left, y0 - bottom, y1 - bottom
        for row in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            line = height - 1 - row
            for column in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                at = (line * width + column) * 3
                pixels[at:at + 3] = bytes(colour)

    # cell density, 10 um bins
    bin_um = max(5.0, 4 * scale)
    columns = int(die[2] / bin_um) + 1
    density = [0.0] * (columns * (int(die[3] / bin_um) + 1))
    macros = []
    for master, x, y in cells:
        if master not in sizes:
            continue
        cell_width, cell_height, block = sizes[master]
        if block:
            macros.append((x, y, master))
            continue
        density[int(y / bin_um) * columns + int(x / bin_um)] += cell_width * cell_height
    for index, used in enumerate(density):
        if used <= 0:
            continue
        share = min(1.0, used / (bin_um * bin_um))
        grey = int(255 - 200 * share)
        column, row = index % columns, index // columns
        paint(column * bin_um, row * bin_um, (column + 1) * bin_um - 0.01, (row + 1) * bin_um - 0.01, (grey, grey, grey))
    for x, y, master in macros:
        cell_width, cell_height, _ = sizes[master]
        paint(x, y, x + cell_width, y + cell_height, (150, 180, 230))

    markers = []
    for path in args.markers:
        markers += read_markers(path)
    for x0, y0, x1, y1 in markers:
        grow = 2 * scale
        paint(x0 - grow, y0 - grow, x1 + grow, y1 + grow, (220, 30, 30))

    write_png(args.out, width, height, pixels)
    print(f"congestion map: {len(cells)} cells, {len(macros)} macros, {len(markers)} markers, {width} x {height} pixels")


if __name__ == "__main__":
    sys.exit(main())
