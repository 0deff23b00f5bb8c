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
    "spare": (40, 170, 60),
    "eco": (220, 30, 160),
    "wire": (220, 30, 160),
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
    design["wires"] = []
    for statement in section("NETS"):
        words = statement.split()
        if words[:1] != ["-"] or not words[1].startswith("eco_"):
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    design["wires"].append((last[0], last[1], x, y))
                last = (x, y)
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
    # --eco marks the spares, the cells that an ECO added and the nets that it routed
    arguments = [a for a in sys.argv[1:] if a != "--eco"]
    eco = len(arguments) < len(sys.argv) - 1
    def_file, png_file, width = arguments[0], arguments[1], int(arguments[2])
    sizes = macro_sizes(arguments[3:])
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
        elif eco and name.startswith("spare_"):
            colour = COLOURS["spare"]
        elif eco and name.startswith("eco_"):
            colour = COLOURS["eco"]
        else:
            colour = COLOURS["cell"]
        fill((x, y, x + w, y + h), colour)
        if master == "cms_tile" or master.startswith("fakeram"):
            fill((x, y, x + w, y + h), (30, 40, 60), frame=True)
    for box in design["blockages"]:
        fill(box, COLOURS["blockage"], frame=True)
    if eco:
        for xa, ya, xb, yb in design["wires"]:
            fill((min(xa, xb), min(ya, yb), max(xa, xb) + 0.3, max(ya, yb) + 0.3), COLOURS["wire"])
    for x, y in design["pins"]:
        fill((x - 0.6, y - 0.6, x + 0.6, y + 0.6), COLOURS["pin"])
    write_png(png_file, image)


if __name__ == "__main__":
    main()
