#!/usr/bin/env python3
"""Draws the placed design from its DEF: macros, and the standard cells as a density map."""
import argparse
import os
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (24, 24, 32)
CORE = (44, 44, 56)
MACRO = (120, 170, 220)
MACRO_EDGE = (235, 245, 255)
CELLS = (250, 170, 60)
BIN = 3


def lef_sizes(paths):
    """Width and height in um of every macro that the LEF files define."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=480)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_dir, name) for name in sorted(os.listdir(sram_dir)) if name.endswith(".lef")]
    sizes = lef_sizes(lefs)

    text = arguments.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in
                      re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups())
    scale = arguments.width / (x1 - x0)
    width, height = arguments.width, int(round((y1 - y0) * scale))

    # CELL AREA PER PIXEL
    area = [0.0] * (width * height)
    macros = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
    if not placed:
        sys.exit("floorplan_picture: no placed component in " + str(arguments.def_file))
    for master, x, y, orientation in placed:
        if master not in sizes:
            sys.exit("floorplan_picture: no LEF size for " + master)
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        left, bottom = int(x) / units - x0, int(y) / units - y0
        if master.startswith("RM_"):
            macros.append((left, bottom, left + w, bottom + h))
            continue
        column = min(width - 1, int((left + w / 2) * scale))
        row = min(height - 1, int((bottom + h / 2) * scale))
        area[row * width + column] += w * h

    # PIXELS
    # Density is taken over squares of BIN pixels, about 15 um, so single cells do not speckle it.
    bin_area = (BIN / scale) ** 2
    density = {}
    for row in range(height):
        for column in range(width):
            key = (row // BIN, column // BIN)
            density[key] = density.get(key, 0.0) + area[row * width + column] / bin_area
    pixels = []
    for row in range(height - 1, -1, -1):
        for column in range(width):
            level = min(1.0, density[(row // BIN, column // BIN)] / 0.8)
            pixels.append(tuple(int(CORE[i] + (CELLS[i] - CORE[i]) * level) for i in range(3)))
    for left, bottom, right, top in macros:
        columns = range(int(left * scale), min(width, int(right * scale) + 1))
        rows = range(int(bottom * scale), min(height, int(top * scale) + 1))
        for row in rows:
            for column in columns:
                edge = row in (rows[0], rows[-1]) or column in (columns[0], columns[-1])
                pixels[(height - 1 - row) * width + column] = MACRO_EDGE if edge else MACRO
    for column in range(width):
        pixels[column] = pixels[(height - 1) * width + column] = BACKGROUND
    for row in range(height):
        pixels[row * width] = pixels[row * width + width - 1] = BACKGROUND
    write_png(arguments.png_file, width, height, pixels)
    print(f"floorplan_picture: {len(placed)} components, {len(macros)} macros, {width} x {height} px")


if __name__ == "__main__":
    main()
