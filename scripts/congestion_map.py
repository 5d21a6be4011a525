#!/usr/bin/env python3
"""Draw placed cells and global-route overflow of a DEF as a PNG.

  congestion_map.py --def PLACED.def --lef CELLS.lef [--lef ...] [--congestion GRT.rpt]
                    --out MAP.png [--window X0 Y0 X1 Y1] [--tile UM]

Grey shows the cell area per tile, blue the macros and blocks, red each
gcell edge that the congestion report lists.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy


def sizes_from_lefs(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, nargs=4)
    parser.add_argument("--tile", type=float, default=5.0)
    arguments = parser.parse_args()

    sizes = sizes_from_lefs(arguments.lef)
    with open(arguments.layout) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    left, bottom, right, top = arguments.window or die
    tile = arguments.tile
    columns = int((right - left) / tile) + 1
    rows = int((top - bottom) / tile) + 1
    area = numpy.zeros((rows, columns))
    blocks = numpy.zeros((rows, columns), bool)

    section = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
    unknown = set()
    for found in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        master = found.group(2)
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        if found.group(5) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x = int(found.group(3)) / units - left
        y = int(found.group(4)) / units - bottom
        if width > 50:
            blocks[max(0, int(y / tile)):max(0, int((y + height) / tile) + 1),
                   max(0, int(x / tile)):max(0, int((x + width) / tile) + 1)] = True
        elif 0 <= x < right - left and 0 <= y < top - bottom:
            area[int(y / tile), int(x / tile)] += width * height
    if unknown:
        sys.exit(f"congestion_map: no LEF size for {', '.join(sorted(unknown)[:5])}")

    shade = (255 - numpy.clip(area / (tile * tile), 0, 1) * 200).astype(numpy.uint8)
    image = numpy.stack([shade, shade, shade], axis=-1)
    image[blocks] = (60, 60, 150)
    overflow = 0
    if arguments.congestion:
        with open(arguments.congestion) as handle:
            report = handle.read()
        for found in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            overflow += 1
            image[max(0, int((y0 - bottom) / tile) - 1):max(0, int((y1 - bottom) / tile) + 2),
                  max(0, int((x0 - left) / tile) - 1):max(0, int((x1 - left) / tile) + 2)] = (230, 0, 0)
    write_png(image[::-1].copy(), arguments.out)
    print(f"congestion_map: {arguments.out}, {overflow} overflowed gcells drawn")


if __name__ == "__main__":
    main()
