#!/usr/bin/env python3
"""Deliberately bad input: a copy of a DEF with every cell of one spare group moved a row north."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
group = sys.argv[3] if len(sys.argv) > 3 else None
lines = open(source).read().split("\n")

# Row pitch from the row lines
rows = sorted({int(m.group(1)) for m in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", "\n".join(lines), re.M)})
if len(rows) < 2:
    sys.exit("move_group: fewer than two rows")
pitch = min(b - a for a, b in zip(rows, rows[1:]) if b > a)

# The rows alternate in orientation, so a cell a row up is flipped as a placer would flip it
FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
placement = re.compile(r"^(    - spare_([a-z]+\d+)_[a-z0-9]+ \S+ .*\+ FIXED \( -?\d+ )(-?\d+)( \) )(\w+)( ;)$")
moved = []
for number, line in enumerate(lines):
    match = placement.match(line)
    if not match or match.group(5) not in FLIPPED:
        continue
    group = group or match.group(2)
    if match.group(2) != group:
        continue
    y = int(match.group(3)) + pitch
    lines[number] = f"{match.group(1)}{y}{match.group(4)}{FLIPPED[match.group(5)]}{match.group(6)}"
    moved.append(line.split()[1])

if not moved:
    sys.exit(f"move_group: no spare group {group or ''} found")
open(target, "w").write("\n".join(lines))
print(f"moved {len(moved)} cells of group {group} by {pitch} north: {' '.join(moved)}")
