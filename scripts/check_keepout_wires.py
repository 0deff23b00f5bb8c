#!/usr/bin/env python3
"""Counts routed signal wires and vias below M6 inside the keep-out halo of a routed top DEF."""
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
LOW_VIAS = re.compile(r"^(V[1-5]|via[1-5]_)", re.IGNORECASE)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_keepout_wires.py ROUTED.def")
    path = sys.argv[1]
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die or "\nNETS " not in text or "END NETS" not in text:
        sys.exit(f"KEEPOUT FAIL: {path} has no units, die area or NETS section")
    scale = int(units.group(1))

    # Keep-out of 30 um centred at 40% of the width and 60% of the height, with a 2 um halo
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    reach = 15.0 + 2.0
    centre = (0.4 * width, 0.6 * height)
    halo = [centre[0] - reach, centre[1] - reach, centre[0] + reach, centre[1] + reach]
    nets = text[text.index("\nNETS "):text.index("END NETS")]

    # Each routed statement: a layer, then points, where * repeats the previous coordinate
    statement = re.compile(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)\s*(\S+)?")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    inside = 0
    checked = 0
    for match in statement.finditer(nets):
        layer = match.group(1)
        via = match.group(3) or ""
        points = []
        for x, y in point.findall(match.group(2)):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        checked += 1
        low = layer in LOW_LAYERS or (via and LOW_VIAS.match(via))
        if not low:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if max(xs) > halo[0] and min(xs) < halo[2] and max(ys) > halo[1] and min(ys) < halo[3]:
            inside += 1
    if checked == 0:
        sys.exit(f"KEEPOUT FAIL: no routed statement read from {path}")
    verdict = "PASS" if inside == 0 else "FAIL"
    print(f"KEEPOUT {verdict}: {inside} signal wires or vias below M6 inside the halo "
          f"({halo[0]:.3f} {halo[1]:.3f} {halo[2]:.3f} {halo[3]:.3f}), of {checked} routed statements")
    sys.exit(0 if inside == 0 else 1)


main()
