#!/usr/bin/env python3
"""Copy a tile netlist with one gate of an accumulator's adder changed to another function."""

import re
import sys
from collections import deque
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
register = sys.argv[3] if len(sys.argv) > 3 else "g_slot[0].u_mrd.sum[20]"

# Pairs with the same pins and drive
SWAPS = {
    "OR2x2": "AND2x2", "AND2x2": "OR2x2",
    "NOR2x1": "NAND2x1", "NAND2x1": "NOR2x1",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
}
OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK"}

text = source.read_text()
cells = {}
drivers = {}
pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
for match in pattern.finditer(text):
    kind, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (kind, pins, match.start(1))
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = name

flops = [name for name in cells if name.lstrip("\\").split("$")[0] == register]
if len(flops) != 1:
    sys.exit(f"break_adder: {len(flops)} registers named {register} in {source}")

# Nearest swappable gate in the register's input cone
queue = deque([(cells[flops[0]][1]["D"], 0)])
seen = set()
chosen = None
while queue and chosen is None:
    net, depth = queue.popleft()
    name = drivers.get(net)
    if name is None or name in seen or depth > 4:
        continue
    seen.add(name)
    kind, pins, _ = cells[name]
    base, flavour = kind.split("_ASAP7_75t_")
    if base in SWAPS:
        chosen = name
        break
    if not base.startswith(("SDF", "DFF", "ICG")):
        queue.extend((net, depth + 1) for pin, net in pins.items() if pin not in OUTPUTS)

if chosen is None:
    sys.exit(f"break_adder: no gate to swap near {register}")

kind, _, offset = cells[chosen]
base, flavour = kind.split("_ASAP7_75t_")
new_kind = f"{SWAPS[base]}_ASAP7_75t_{flavour}"
target.write_text(text[:offset] + new_kind + text[offset + len(kind):])
print(f"break_adder: {chosen} {kind} -> {new_kind} in {target}")
