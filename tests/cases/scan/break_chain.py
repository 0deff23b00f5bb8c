#!/usr/bin/env python3
"""Copy a stitched netlist with the SI pin of one scan flop tied low, which breaks its chain."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
flop = int(sys.argv[3]) if len(sys.argv) > 3 else 100

text = source.read_text()
flops = list(re.finditer(r"\bSDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
if len(flops) <= flop:
    sys.exit(f"break_chain: {source} has {len(flops)} scan flops, fewer than {flop + 1}")

chosen = flops[flop]
pins, count = re.subn(r"\.SI\(\s*[^)]*\)", ".SI(1'b0)", chosen.group(2))
if count != 1:
    sys.exit(f"break_chain: {chosen.group(1)} has {count} SI pins")
start, end = chosen.span(2)
target.write_text(text[:start] + pins + text[end:])
print(f"break_chain: SI of {chosen.group(1)} tied low in {target}")
