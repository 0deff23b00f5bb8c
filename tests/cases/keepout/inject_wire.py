#!/usr/bin/env python3
"""Deliberately bad input: a copy of a routed DEF with one M3 wire through the keep-out's centre."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
x = int(0.4 * (die[2] - die[0]))
y = int(0.6 * (die[3] - die[1]))
nets = text.index("\nNETS ")
first = text.index("+ ROUTED ", nets)
wire = f"+ ROUTED M3 ( {x} {y - 2 * scale} ) ( * {y + 2 * scale} )\n      NEW "
text = text[:first] + wire + text[first + len("+ ROUTED "):]
open(target, "w").write(text)
