#!/usr/bin/env python3
"""A copy of a DEF with one signal pin (cfg_ack) placed 1 um to the east."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(- cfg_ack \+ NET cfg_ack .*?\+ PLACED \( )(-?\d+)( -?\d+ \) N ;)", re.S)
moved, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 1000}{match.group(3)}", text, count=1)
if count != 1:
    sys.exit(f"no placed cfg_ack pin in {source}")
with open(target, "w") as handle:
    handle.write(moved)
