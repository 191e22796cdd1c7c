#!/usr/bin/env python3
"""Draws where an ECO's new cells stand: a window of the final DEF around them, with the start's cells grey."""
import argparse
import os
import re
import sys
from pathlib import Path

from floorplan_picture import lef_sizes, write_png

BACKGROUND = (24, 24, 32)
START = (90, 90, 104)
MACRO = (120, 170, 220)
NEW_GATE = (250, 170, 60)
NEW_FLOP = (240, 60, 60)
CLOCK_LEAF = (90, 230, 120)


def components(path, units_out):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    units_out.append(units)
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block, re.M)
    if not placed:
        sys.exit(f"eco_picture: no placed component in {path}")
    return {name: (master, int(x) / units, int(y) / units, orientation) for name, master, x, y, orientation in placed}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def", type=Path)
    parser.add_argument("final_def", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--margin", type=float, default=60.0, help="um around the new cells")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_dir, name) for name in sorted(os.listdir(sram_dir)) if name.endswith(".lef")]
    sizes = lef_sizes(lefs)

    units = []
    start = components(arguments.start_def, units)
    final = components(arguments.final_def, units)
    new = {name: place for name, place in final.items()
           if name not in start and not place[0].startswith(("sg13g2_fill", "sg13g2_decap"))}
    if not new:
        sys.exit("eco_picture: the final DEF has no cell that the start lacks")

    # WINDOW
    left = min(place[1] for place in new.values()) - arguments.margin
    bottom = min(place[2] for place in new.values()) - arguments.margin
    right = max(place[1] for place in new.values()) + arguments.margin
    top = max(place[2] for place in new.values()) + arguments.margin
    scale = arguments.scale
    width, height = int((right - left) * scale) + 1, int((top - bottom) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(name, place, colour):
        master, x, y, orientation = place
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        for row in range(max(0, int((y - bottom) * scale)), min(height, int((y + h - bottom) * scale) + 1)):
            for column in range(max(0, int((x - left) * scale)), min(width, int((x + w - left) * scale) + 1)):
                pixels[(height - 1 - row) * width + column] = colour

    for name, place in final.items():
        if name in new or place[0].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        fill(name, place, MACRO if place[0].startswith("RM_") else START)
    # The buffers that drive the new flops' clocks
    text = Path(arguments.final_def).read_text()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    flops = {name for name, place in new.items() if "dfrbp" in place[0]}
    leaves = set()
    for net in nets.split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", net)
        if any(inst in flops and pin == "CLK" for inst, pin in pins):
            leaves.update(inst for inst, pin in pins if pin in ("X", "Y") and inst in final)
    for name in leaves:
        fill(name, final[name], CLOCK_LEAF)
    for name, place in new.items():
        fill(name, place, NEW_FLOP if name in flops else NEW_GATE)
    write_png(arguments.png_file, width, height, pixels)
    print(f"eco_picture: {len(new)} new cells ({len(flops)} flops, clocked from {len(leaves)} leaf buffers) "
          f"in {right - left:.0f} x {top - bottom:.0f} um "
          f"from x = {left:.0f}, y = {bottom:.0f} um, {width} x {height} px")


if __name__ == "__main__":
    main()
