#!/usr/bin/env python3
"""Count a level's own cells by threshold flavour and hold its SLVT share to the limit."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import NetlistError, read_netlists

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def def_masters(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise NetlistError(f"{path}: {len(masters)} components read of {section.group(1)}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    return design.group(1) if design else path.stem, [master for _, master in masters]


def netlist_masters(path, top):
    modules = read_netlists([path])
    if top is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: give --top, the netlist has tops {tops}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return top, [cell for cell, _, _ in modules[top].instances]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="Verilog netlist or placed DEF")
    parser.add_argument("--top", help="module to count, for a netlist of several")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    parser.add_argument("--macros", nargs="*", default=["fakeram_*", "cms_*"],
                        help="masters that are hard blocks, left out of the count")
    arguments = parser.parse_args()

    try:
        if arguments.layout.suffix == ".def":
            level, masters = def_masters(arguments.layout)
        else:
            level, masters = netlist_masters(arguments.layout, arguments.top)
    except (NetlistError, OSError) as error:
        print(f"VT FAIL: {error}")
        sys.exit(1)

    flavours = Counter()
    physical = 0
    macros = Counter()
    unknown = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and master.startswith(PHYSICAL):
            physical += 1
        elif match:
            flavours[NAMES[match.group(1)]] += 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macros):
            macros[master] += 1
        else:
            unknown[master] += 1

    if unknown:
        print(f"VT FAIL: {arguments.layout}: masters of no known flavour: "
              + ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5)))
        sys.exit(1)
    cells = sum(flavours.values())
    if cells == 0:
        print(f"VT FAIL: {arguments.layout}: no standard cells")
        sys.exit(1)

    print(f"{level}: {cells} cells, leaving out {physical} fill and tap cells and "
          f"{sum(macros.values())} macros ({', '.join(f'{name} x{count}' for name, count in sorted(macros.items())) or 'none'})")
    for name in NAMES.values():
        print(f"  {name:5} {flavours[name]:7} {100.0 * flavours[name] / cells:6.2f}%")

    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"VT {verdict} {level}: SLVT {share:.2f}% of {cells} cells, limit {arguments.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
