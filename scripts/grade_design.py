#!/usr/bin/env python3
"""Design description of a speed grade: a level's own with the grade's clock periods and RTL."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--period-ns", type=float, required=True, help="core clock period")
parser.add_argument("--rtl", help="folder of the patched RTL that takes the place of rtl/")
args = parser.parse_args()

design = json.load(open(args.source))
if args.rtl:
    design["files"] = [name.replace("rtl/", args.rtl.rstrip("/") + "/", 1) if name.startswith("rtl/") else name
                       for name in design["files"]]

# The register clock runs at four core periods in the testbench, so it is timed there too.
ratios = {"clk": 1, "reg_clk": 4}
for clock in design["clocks"]:
    if clock["port"] not in ratios:
        raise SystemExit(f"no period rule for clock {clock['port']}")
    period = round(ratios[clock["port"]] * args.period_ns, 6)
    clock["period_ns"] = period
    clock["target_ns"] = period

with open(args.output, "w") as out:
    out.write(json.dumps(design, indent=2) + "\n")
