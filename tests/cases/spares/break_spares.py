#!/usr/bin/env python3
"""Deliberately bad input: a copy of a final DEF with one spare inverter moved a site east and one
spare NAND2 output joined to a functional net."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
step = int(re.search(r"^ROW .* STEP (\d+) ", "\n".join(lines[:2000]), re.M).group(1))

# Move the first spare inverter
moved = None
placement = re.compile(r"^(    - (spare_\w+_inv\d+) \S+ .*\+ FIXED \( )(-?\d+)( -?\d+ \) \w+ ;)$")
for number, line in enumerate(lines):
    match = placement.match(line)
    if match:
        moved = match.group(2)
        lines[number] = f"{match.group(1)}{int(match.group(3)) + step}{match.group(4)}"
        break

# Join the first spare NAND2 output to the first net that synthesis made between two cells, off
# the scan chains
gate = None
for line in lines:
    match = re.match(r"^    - (spare_\w+_nand2\d+) ", line)
    if match:
        gate = match.group(1)
        break
joined = None
inside = False
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif inside and re.match(r"^    - _\d+_ \( \S+ \S+ \) \( \S+ \S+ \)", line) and "spare_" not in line \
            and " SI )" not in line:
        name = line.split()[1]
        lines[number] = line.replace(f"- {name} ", f"- {name} ( {gate} Y ) ", 1)
        joined = name
        break

if not (moved and gate and joined):
    sys.exit("break_spares: no spare inverter, spare NAND2 or functional net found")
open(target, "w").write("\n".join(lines))
print(f"moved {moved} by {step} east, joined {gate} Y to net {joined}")
