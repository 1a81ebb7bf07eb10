#!/usr/bin/env python3
"""Placement density by region and as a map, from a placed DEF and the LEF files."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    regions = {}
    groups = {}
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS") :
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    record = pending.split()
                    pending = ""
                    if section == "COMPONENTS" and record[0] == "-":
                        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(record))
                        if match:
                            components.append((record[1], record[2], float(match.group(2)), float(match.group(3)), match.group(4)))
                    elif section == "REGIONS" and record[0] == "-":
                        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(record))
                        regions[record[1]] = [tuple(float(v) for v in box) for box in boxes]
    if units is None or die is None:
        sys.exit("density_map: DEF has no UNITS or DIEAREA")
    return units, die, components, regions


def write_png(path, grid, scale):
    rows = len(grid)
    columns = len(grid[0])
    raw = b""
    for row in reversed(range(rows)):
        line = b"\x00"
        for column in range(columns):
            value = grid[row][column]
            if value < 0:
                pixel = (90, 30, 60)
            else:
                level = min(value, 1.0)
                pixel = (int(255 * level), int(255 * level * 0.85), int(80 * (1 - level)))
            line += bytes(pixel) * scale
        raw += line * scale if False else b"".join([line] * scale)
    width = columns * scale
    height = rows * scale

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=50.0, help="map bin in um")
    parser.add_argument("--png")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    units, die, components, regions = read_def(arguments.def_path)
    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"density_map: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if master.startswith("RM_IHPSG13"):
            macros.append((name, box))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.append((name, box))
    if not macros or not cells:
        sys.exit("density_map: no macros or no cells placed")

    # tower: macros whose west edge lies in the east third of the die
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    tower = sorted((box for name, box in macros if box[0] > 0.6 * die_width), key=lambda box: -box[3])
    tower_west = min(box[0] for box in tower)
    named = {}
    for upper, lower in zip(tower, tower[1:]):
        if upper[1] - lower[3] > 1.0:
            named[f"tower channel at y {lower[3]:.0f} to {upper[1]:.0f} um"] = [(tower_west, lower[3], die_width, upper[1])]
    for region, boxes in regions.items():
        named[f"region {region}"] = [tuple(v / units for v in box) for box in boxes]

    def overlap(a, b):
        width = min(a[2], b[2]) - max(a[0], b[0])
        height = min(a[3], b[3]) - max(a[1], b[1])
        return max(width, 0.0) * max(height, 0.0)

    print(f"{'Region':58s} {'free um2':>10s} {'cell um2':>10s} {'density':>8s} {'cells':>7s}  units")
    for label, boxes in named.items():
        free = 0.0
        used = 0.0
        count = 0
        units_in = defaultdict(int)
        for box in boxes:
            free += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, macro) for _, macro in macros)
            for name, cell in cells:
                shared = overlap(box, cell)
                if shared > 0:
                    used += shared
                    centre_x = (cell[0] + cell[2]) / 2
                    centre_y = (cell[1] + cell[3]) / 2
                    if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                        count += 1
                        if "." in name:
                            units_in[name.split(".")[0]] += 1
        top = "named: " + ", ".join(f"{unit} {number}" for unit, number in sorted(units_in.items(), key=lambda item: -item[1])[:4])
        density = used / free if free > 0 else float("nan")
        print(f"{label:58s} {free:10.0f} {used:10.0f} {density:8.1%} {count:7d}  {top}")

    # whole core map
    columns = int(die_width // arguments.bin) + 1
    rows = int(die_height // arguments.bin) + 1
    area = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    for grid, items in ((area, cells), (blocked, macros)):
        for item in items:
            box = item[1]
            for row in range(int(box[1] // arguments.bin), min(rows, int(box[3] // arguments.bin) + 1)):
                for column in range(int(box[0] // arguments.bin), min(columns, int(box[2] // arguments.bin) + 1)):
                    tile = (column * arguments.bin, row * arguments.bin, (column + 1) * arguments.bin, (row + 1) * arguments.bin)
                    grid[row][column] += overlap(tile, box)
    tile_area = arguments.bin * arguments.bin
    density = [[(area[r][c] / (tile_area - blocked[r][c]) if blocked[r][c] < 0.9 * tile_area else -1.0) for c in range(columns)] for r in range(rows)]
    values = sorted(value for row in density for value in row if value >= 0)
    print(f"map: {columns} x {rows} bins of {arguments.bin:.0f} um, density median {values[len(values) // 2]:.1%}, "
          f"90th percentile {values[int(0.9 * len(values))]:.1%}, max {values[-1]:.1%}")
    if arguments.png:
        write_png(arguments.png, density, 8)
        print(f"map: written to {arguments.png}")


if __name__ == "__main__":
    main()
