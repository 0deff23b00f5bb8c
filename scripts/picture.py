#!/usr/bin/env python3
"""Picture of a placed level: cells, macros, blockages and pins from its DEF, as a PNG."""
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 238, 242),
    "cell": (120, 130, 150),
    "tap": (60, 60, 70),
    "sram": (70, 150, 90),
    "tile": (80, 120, 200),
    "blockage": (220, 70, 60),
    "pin": (230, 150, 30),
}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"components": [], "blockages": [], "pins": []}
    design["die"] = [int(v) / units for v in
                     re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
        return found.group(1).split(";") if found else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        found = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[:1] == ["-"] and found:
            x, y, orient = found.groups()
            design["components"].append((words[1], words[2], int(x) / units, int(y) / units, orient))
    for statement in section("BLOCKAGES"):
        if "PLACEMENT" in statement.split():
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append([int(v) / units for v in box])
    for statement in section("PINS"):
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if found and "USE POWER" not in statement and "USE GROUND" not in statement:
            design["pins"].append((int(found.group(1)) / units, int(found.group(2)) / units))
    return design


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = macro_sizes(sys.argv[4:])
    design = read_def(def_file)
    x0, y0, x1, y1 = design["die"]
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["core"]

    def fill(box, colour, frame=False):
        left = min(width - 1, max(0, int((box[0] - x0) * scale)))
        right = min(width, max(left + 1, int((box[2] - x0) * scale)))
        top = height - max(1, int((box[3] - y0) * scale))
        bottom = height - int((box[1] - y0) * scale)
        top = min(height - 1, max(0, top))
        bottom = min(height, max(top + 1, bottom))
        if frame:
            image[top:bottom, left:left + 2] = colour
            image[top:bottom, right - 2:right] = colour
            image[top:top + 2, left:right] = colour
            image[bottom - 2:bottom, left:right] = colour
        else:
            image[top:bottom, left:right] = colour

    for name, master, x, y, orient in design["components"]:
        # Fill and decap cells would cover the logic of a finished layout
        if master.startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master == "cms_tile":
            colour = COLOURS["tile"]
        elif master.startswith("fakeram"):
            colour = COLOURS["sram"]
        elif master.startswith("TAPCELL"):
            colour = COLOURS["tap"]
        else:
            colour = COLOURS["cell"]
        fill((x, y, x + w, y + h), colour)
        if master == "cms_tile" or master.startswith("fakeram"):
            fill((x, y, x + w, y + h), (30, 40, 60), frame=True)
    for box in design["blockages"]:
        fill(box, COLOURS["blockage"], frame=True)
    for x, y in design["pins"]:
        fill((x - 0.6, y - 0.6, x + 0.6, y + 0.6), COLOURS["pin"])
    write_png(png_file, image)


if __name__ == "__main__":
    main()
