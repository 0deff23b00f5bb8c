#!/usr/bin/env python3
"""Count the buffers that layout repair added to a level, by interface and by stage.

Usage: repair_buffers.py LEVEL STAGE_DIR LEF... [--csv OUT] [--limit N]

STAGE_DIR holds the stage DEFs of the level (4_place.def ... 9_final.def). A repair cell is an
instance whose name carries a prefix that the repair gives (rebuffer, hold, split, wire,
max_length, load_slew, input, output, remap). Each one is walked up through other repair cells
to the driver that synthesis placed (or a port), and down to the pins that read it; the pair
names its interface. The stage is the first stage DEF that holds the name.

With --limit, the cells that setup and hold repair made (named rebuffer or hold: buffers, delay
cells and the inverter pairs of rebuffering) are held to N: the script exits 1 above it. It also exits 1 on anything it
cannot parse or place in a class.
"""
import argparse
import collections
import csv
import re
import sys

STAGES = ["4_place", "5_stitch", "6_placed", "7_clock", "8_route", "8_eco", "9_final"]
PREFIXES = ["rebuffer", "hold", "split", "wire", "max_length", "load_slew", "input", "output",
            "remap"]
PREFIX_RE = re.compile(r"^(%s)\d+$" % "|".join(PREFIXES))


def fail(msg):
    print("repair_buffers: " + msg, file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    size, direction = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as f:
            for line in f:
                t = line.split()
                if not t:
                    continue
                if t[0] == "MACRO":
                    macro = t[1]
                elif t[0] == "SIZE" and macro:
                    size[macro] = float(t[1]) * float(t[3])
                elif t[0] == "PIN" and macro:
                    pin = t[1]
                elif t[0] == "DIRECTION" and macro and pin:
                    direction[(macro, pin)] = t[1]
                elif t[0] == "END" and len(t) > 1 and t[1] == macro:
                    macro = None
    return size, direction


def components(path):
    comps = {}
    with open(path) as f:
        inside = False
        for line in f:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                t = line.split()
                comps[t[1]] = t[2]
    if not comps:
        fail("no components in " + path)
    return comps


def unescape(name):
    return name.replace("\\", "")


def nets_and_pins(path):
    """Return {net: [(inst or 'PIN', pin)]} and {port: direction} of a DEF."""
    nets, ports = {}, {}
    section = None
    current = None
    with open(path) as f:
        for line in f:
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("END PINS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "pins":
                m = re.match(r"\s*- (\S+) \+ NET \S+.*\+ DIRECTION (\w+)", line)
                if m:
                    ports[unescape(m.group(1))] = m.group(2)
            elif section == "nets":
                s = line.strip()
                if s.startswith("- "):
                    name = s.split()[1]
                    current = []
                    nets[name] = current
                    rest = s[len("- " + name):]
                    collecting = True
                elif current is not None and collecting:
                    rest = s
                else:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                    current.append((unescape(inst), pin))
                if "+" in rest or rest.endswith(";"):
                    collecting = False
    if not nets:
        fail("no nets in " + path)
    return nets, ports


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("level")
    ap.add_argument("stage_dir")
    ap.add_argument("lefs", nargs="+")
    ap.add_argument("--csv")
    ap.add_argument("--final", default="9_final")
    ap.add_argument("--limit", type=int)
    args = ap.parse_args()

    size, direction = read_lefs(args.lefs)
    final = components("%s/%s.def" % (args.stage_dir, args.final))
    first_stage = {}
    for stage in STAGES:
        if stage == args.final:
            comps = final
        else:
            try:
                comps = components("%s/%s.def" % (args.stage_dir, stage))
            except FileNotFoundError:
                continue
        for name in comps:
            if PREFIX_RE.match(name) and name not in first_stage:
                first_stage[name] = stage
        if stage == args.final:
            break
    nets, ports = nets_and_pins("%s/%s.def" % (args.stage_dir, args.final))
    comps = {unescape(k): v for k, v in final.items()}

    def is_output(inst, pin):
        if inst == "PIN":
            return ports.get(pin) == "INPUT"
        master = comps.get(inst)
        if master is None:
            fail("net pin on unknown instance %s" % inst)
        d = direction.get((master, pin))
        if d is None:
            d = direction.get((master, re.sub(r"\[\d+\]$", "", pin)))
        if d is None:
            fail("no direction for %s/%s (%s)" % (inst, pin, master))
        return d == "OUTPUT"

    driver_of, loads_of, net_of_out, net_of_in = {}, {}, {}, {}
    for net, conns in nets.items():
        drv = [c for c in conns if is_output(*c)]
        loads = [c for c in conns if not is_output(*c)]
        if len(drv) > 1:
            fail("net %s has %d drivers" % (net, len(drv)))
        driver_of[net] = drv[0] if drv else None
        loads_of[net] = loads
        for inst, pin in conns:
            if inst == "PIN":
                continue
            if is_output(inst, pin):
                net_of_out[inst] = net
            elif PREFIX_RE.match(inst):
                net_of_in[inst] = net

    def is_repair(inst):
        return bool(PREFIX_RE.match(inst))

    def root(inst):
        seen = set()
        while is_repair(inst):
            if inst in seen:
                fail("loop of repair cells at " + inst)
            seen.add(inst)
            net = net_of_in.get(inst)
            if net is None:
                fail("repair cell %s has no input net" % inst)
            d = driver_of[net]
            if d is None:
                fail("net %s into %s has no driver" % (net, inst))
            inst = d[0] if d[0] != "PIN" else ("PIN", d[1])
            if isinstance(inst, tuple):
                return inst, net
        return inst, net_of_in.get(inst)

    def leaves(inst):
        out, stack, seen = [], [inst], set()
        while stack:
            i = stack.pop()
            if i in seen:
                continue
            seen.add(i)
            net = net_of_out.get(i)
            if net is None:
                fail("repair cell %s drives nothing" % i)
            for li, lp in loads_of[net]:
                if li != "PIN" and is_repair(li):
                    stack.append(li)
                else:
                    out.append((li, lp))
        return out

    macro_kind = {}
    for inst, master in comps.items():
        if master.startswith("fakeram"):
            macro_kind[inst] = "sram"
        elif master == "cms_tile":
            macro_kind[inst] = "tile"

    def source_class(r):
        if isinstance(r, tuple):
            port = r[1]
            base = re.sub(r"\[\d+\]$", "", port)
            if base == "scan_en":
                return "scan enable"
            if base.startswith("ld_"):
                return "load port"
            if base.startswith("cfg_") or base.startswith("reg_"):
                return "register port"
            if base.startswith("rp_") or base == "tile_id":
                return "tile inputs"
            return "input port " + base
        kind = macro_kind.get(r)
        if kind == "tile":
            return "gather from tiles"
        if kind == "sram":
            return "SRAM read"
        return None

    def sink_class(sinks):
        kinds = set()
        for inst, pin in sinks:
            if inst == "PIN":
                base = re.sub(r"\[\d+\]$", "", pin)
                if base.startswith("res_"):
                    kinds.add("result port")
                elif base.startswith("cfg_"):
                    kinds.add("register port")
                elif base.startswith("acc_"):
                    kinds.add("tile outputs")
                else:
                    kinds.add("output port " + base)
            elif macro_kind.get(inst) == "tile":
                kinds.add("scan enable" if pin == "scan_en" else "spine to tiles")
            elif macro_kind.get(inst) == "sram":
                kinds.add("SRAM write")
        for k in ["spine to tiles", "SRAM write", "result port", "register port", "tile outputs"]:
            if k in kinds:
                return k
        return next(iter(sorted(kinds))) if kinds else None

    def module(inst):
        return inst.split(".")[0] if "." in inst else "top"

    rows = []
    for inst in sorted(first_stage):
        if inst not in comps:
            continue
        r, _ = root(inst)
        sinks = leaves(inst)
        cls = source_class(r) or sink_class(sinks)
        if cls is None:
            sink_mods = sorted({module(i) for i, _ in sinks if i != "PIN"})
            cls = "logic %s -> %s" % (module(r), ",".join(sink_mods[:3]) +
                                      ("..." if len(sink_mods) > 3 else ""))
        kind = re.match(r"[a-z_]+", inst).group(0)
        master = comps[inst]
        if re.match(r"(CK)?INV", master):
            kind += "_inv"
        if master not in size:
            fail("no size for " + master)
        rows.append((kind, cls, first_stage[inst], master, size[master]))

    counts = collections.Counter()
    area = collections.Counter()
    for kind, cls, stage, master, a in rows:
        counts[(kind, cls, stage)] += 1
        area[(kind, cls, stage)] += a
    print("# %s: repair cells of %s/%s.def by kind, interface and stage" %
          (args.level, args.stage_dir, args.final))
    print("%-10s %-40s %-9s %7s %9s" % ("kind", "interface", "stage", "cells", "area_um2"))
    for key in sorted(counts, key=lambda k: (k[0], -counts[k])):
        print("%-10s %-40s %-9s %7d %9.1f" % (key[0], key[1][:40], key[2], counts[key], area[key]))
    tot = collections.Counter()
    tota = collections.Counter()
    for (kind, cls, stage), n in counts.items():
        tot[kind] += n
        tota[kind] += area[(kind, cls, stage)]
    for kind in sorted(tot):
        print("total %-10s %7d %9.1f" % (kind, tot[kind], tota[kind]))
    repair_kinds = ("rebuffer", "rebuffer_inv", "hold", "hold_inv")
    buffers = sum(n for (kind, cls, stage), n in counts.items() if kind in repair_kinds)
    buffer_cells = sum(1 for kind, cls, stage, master, a in rows
                       if kind in repair_kinds and re.match(r"(BUF|HB|INV|CKINV)", master))
    if buffer_cells != buffers:
        fail("%d rebuffer and hold cells are neither buffers nor inverters" % (buffers - buffer_cells))
    print("repair buffers (setup and hold, buffers and inverters): %d" % buffers)
    if args.csv:
        with open(args.csv, "w", newline="") as f:
            w = csv.writer(f)
            w.writerow(["kind", "interface", "stage", "cells", "area_um2"])
            for key in sorted(counts):
                w.writerow([*key, counts[key], "%.3f" % area[key]])
    if args.limit is not None:
        verdict = "PASS" if buffers <= args.limit else "FAIL"
        print("%s %s repair buffers %d, limit %d" % (verdict, args.level, buffers, args.limit))
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
