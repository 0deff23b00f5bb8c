#!/usr/bin/env python3
"""Deliberately bad input: a copy of a routed DEF in which just enough buffers that setup and hold
repair did not make (port, slew and clock buffers) carry the name of a hold buffer for the count of
setup and hold repair cells to exceed LIMIT by one.

Usage: relabel.py SOURCE.def TARGET.def LIMIT
"""
import re
import sys

source, target, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
comps = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
cells = re.findall(r"^\s+- (\S+) (\S+) ", comps, re.M)
repair = [n for n, m in cells if re.match(r"(rebuffer|hold)\d+$", n)]
need = limit - len(repair) + 1
names = [n for n, m in cells if m.startswith("BUF") and not re.match(r"(rebuffer|hold)\d+$", n)]
if need < 1 or len(names) < need:
    sys.exit("relabel: %d repair cells and %d other buffers cannot make %d" % (len(repair), len(names), limit + 1))
names = names[:need]
mapping = {name: "hold%d" % (900000 + i) for i, name in enumerate(names)}
pattern = re.compile(r"(?<![\w\\$.\[])(%s)(?![\w\[])" % "|".join(re.escape(n) for n in names))
open(target, "w").write(pattern.sub(lambda m: mapping[m.group(1)], text))
print("relabel: %d buffers named as hold buffers, %d repair cells in all" % (need, len(repair) + need))
