#!/usr/bin/env python3
"""Spare cells of a final DEF against the plan drawn again from that DEF, or the one stored at the spare stage."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_plan  # noqa: E402

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Cells that a trace may pass, with the input it continues from. Repair rebuffers scan and scan
# enable nets with inverter pairs as well as buffers, so both traces pass inverters too.
CLOCK_PASSES = (("CKINV", "A"), ("BUF", "A"), ("INV", "A"), ("HB", "A"), ("ICG", "CLK"))
BUFFER_PASSES = (("BUF", "A"), ("HB", "A"), ("INV", "A"), ("CKINV", "A"))
INVERTERS = ("INV", "CKINV")

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, kind, message):
        self.lines.append(f"FAULT {kind}: {message}")


def read_lef_pins(paths, faults):
    """Pin directions and uses by master, and the masters of class BLOCK."""
    pins = {}
    blocks = set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            faults.add("read", f"cannot read {path}: {error.strerror}")
            continue
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and len(words) >= 2 and pin is None:
                if words[1] == "BLOCK":
                    blocks.add(macro)
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                pins[macro][pin] = ["", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                pins[macro][pin][0] = words[1]
            elif words[0] == "USE" and pin is not None and len(words) >= 2:
                pins[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return pins, blocks


class Design:
    """Components, ports and net connections of a DEF, with names kept as the DEF writes them."""

    SECTIONS = ("COMPONENTS", "PINS", "NETS")

    def __init__(self, path, faults):
        self.faults = faults
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        try:
            self.read(path)
        except OSError as error:
            faults.add("read", f"cannot read {path}: {error.strerror}")

    def read(self, path):
        seen = {}
        section = None
        tokens = []
        start = 0
        skipping = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in self.SECTIONS:
                        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            self.faults.add("parse", f"line {number}: bad section header '{line.strip()}'")
                            return
                        section = words[0]
                        seen[section] = [int(words[1]), 0]
                    continue
                if words[0] == "END" and not tokens:
                    if words[1:] != [section]:
                        self.faults.add("parse", f"line {number}: '{line.strip()}' inside {section}")
                        return
                    section = None
                    continue
                if not tokens:
                    start = number
                for word in words:
                    # Net routing is dropped as it is read, up to the next option or the end
                    if skipping:
                        if word == "+":
                            skipping = False
                        elif word != ";":
                            continue
                    if word == ";":
                        if not self.statement(section, tokens, start):
                            return
                        seen[section][1] += 1
                        tokens = []
                        skipping = False
                        continue
                    if section == "NETS" and tokens and tokens[-1] == "+" and word in ROUTING:
                        tokens.pop()
                        skipping = True
                        continue
                    tokens.append(word)
        if section is not None:
            self.faults.add("parse", f"{section} section has no end")
        for net, pins in self.nets.items():
            for owner, pin in pins:
                if (owner == "PIN" and pin not in self.ports) or (owner != "PIN" and owner not in self.components):
                    self.faults.add("parse", f"net {net} names {owner} {pin}, which the layout does not hold")
        for name in self.SECTIONS:
            if name not in seen:
                self.faults.add("parse", f"no {name} section")
            elif seen[name][0] != seen[name][1]:
                self.faults.add("parse", f"{name} declares {seen[name][0]} entries and holds {seen[name][1]}")

    def statement(self, section, tokens, line):
        try:
            if len(tokens) < 2 or tokens[0] != "-":
                raise ValueError("entry does not start with '- NAME'")
            if section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.port(tokens)
            else:
                self.net(tokens)
        except (ValueError, IndexError) as error:
            self.faults.add("parse", f"line {line}: {section} entry '{' '.join(tokens[:6])} ...' ({error})")
            return False
        return True

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        status, place = "UNPLACED", None
        i = 3
        while i < len(tokens):
            if tokens[i] != "+":
                raise ValueError(f"unexpected '{tokens[i]}'")
            key = tokens[i + 1]
            if key in PLACEMENTS:
                if tokens[i + 2] != "(" or tokens[i + 5] != ")" or tokens[i + 6] not in ORIENTS:
                    raise ValueError("bad placement")
                status = key
                place = (int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
                i += 7
                continue
            i += 2
            while i < len(tokens) and tokens[i] != "+":
                i += 1
        if name in self.components:
            raise ValueError(f"instance {name} appears twice")
        self.components[name] = (master, status, place)

    def port(self, tokens):
        name = tokens[1]
        options = {}
        for i in range(2, len(tokens) - 1):
            if tokens[i] == "+" and tokens[i + 1] in ("NET", "DIRECTION"):
                options.setdefault(tokens[i + 1], tokens[i + 2])
        if "NET" not in options or "DIRECTION" not in options:
            raise ValueError("port without NET or DIRECTION")
        self.ports[name] = (options["NET"], options["DIRECTION"])

    def net(self, tokens):
        name = tokens[1]
        pins = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            owner, pin = tokens[i + 1], tokens[i + 2]
            if owner == "*":
                raise ValueError("wildcard connection")
            i += 3
            if tokens[i] == "+" and tokens[i + 1] == "SYNTHESIZED":
                i += 2
            if tokens[i] != ")":
                raise ValueError("unclosed connection")
            i += 1
            pins.append((owner, pin))
        if i < len(tokens) and tokens[i] != "+":
            raise ValueError(f"unexpected '{tokens[i]}'")
        if name in self.nets:
            raise ValueError(f"net {name} appears twice")
        self.nets[name] = pins
        for connection in pins:
            if connection in self.net_of:
                raise ValueError(f"{connection[0]} {connection[1]} is on two nets")
            self.net_of[connection] = name


class Checker:
    def __init__(self, design, lef_pins, blocks, faults):
        self.design = design
        self.lef_pins = lef_pins
        self.blocks = blocks
        self.faults = faults

    def master(self, instance):
        return self.design.components[instance][0]

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.design.ports.get(pin)
            return port[1] if port else ""
        component = self.design.components.get(owner)
        if component is None:
            return ""
        return self.lef_pins.get(component[0], {}).get(pin, ("", ""))[0]

    def drivers(self, net):
        found = []
        for owner, pin in self.design.nets.get(net, []):
            direction = self.direction(owner, pin)
            if (owner == "PIN" and direction == "INPUT") or (owner != "PIN" and direction == "OUTPUT"):
                found.append((owner, pin))
        return found

    def trace_back(self, net, passes):
        """Port that drives a net through the given cells, or None and the reason."""
        seen = set()
        inversions = 0
        while net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            owner, pin = drivers[0]
            if owner == "PIN":
                if inversions % 2:
                    return None, f"port {pin} reaches it through {inversions} inverters"
                return pin, None
            master = self.master(owner)
            through = [inp for prefix, inp in passes if master.startswith(prefix)]
            if not through:
                return None, f"net {net} is driven by {owner} ({master})"
            inversions += master.startswith(INVERTERS)
            net = self.design.net_of.get((owner, through[0]))
            if net is None:
                return None, f"{owner} {through[0]} is open"
        return None, f"loop at net {net}"

    def output_pins(self, instance):
        master = self.master(instance)
        return [pin for pin, (direction, _) in self.lef_pins.get(master, {}).items() if direction == "OUTPUT"]

    def chain_targets(self, net):
        """Scan inputs, scan outputs and block scan pins that a net reaches through buffers."""
        targets = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.design.nets.get(current, []):
                if owner == "PIN":
                    if SCAN_OUT.match(pin) and self.direction(owner, pin) == "OUTPUT":
                        targets.append(("port", pin))
                    continue
                master = self.master(owner)
                if master in self.blocks:
                    if SCAN_IN.match(pin):
                        targets.append(("block", owner, pin))
                    continue
                if pin == "SI" and master.startswith("SDF"):
                    targets.append(("flop", owner))
                elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                    pending += [self.design.net_of[(owner, out)] for out in self.output_pins(owner)
                                if (owner, out) in self.design.net_of]
        return targets

    def chains(self):
        """Chains traced from each scan_in port: (input, output, flops, blocks passed)."""
        found = []
        limit = len(self.design.components) + 1
        for port in sorted(self.design.ports, key=lambda p: (len(p), p)):
            index = SCAN_IN.match(port)
            if not index or self.design.ports[port][1] != "INPUT":
                continue
            net = self.design.ports[port][0]
            flops = []
            visited = set()
            blocks = []
            end = None
            for _ in range(limit):
                targets = self.chain_targets(net)
                if len(targets) != 1:
                    names = ", ".join(" ".join(t[1:]) for t in targets) or "nothing"
                    self.faults.add("chain", f"{port} after {len(flops)} flops: net {net} reaches {names}")
                    break
                target = targets[0]
                if target[0] == "port":
                    end = target[1]
                    if end != f"scan_out[{index.group(1)}]":
                        self.faults.add("chain", f"{port} ends at {end}")
                    break
                if target[0] == "block":
                    outlet = "scan_out[" + SCAN_IN.match(target[2]).group(1) + "]"
                    blocks.append(target[1])
                    net = self.design.net_of.get((target[1], outlet))
                    if net is None:
                        self.faults.add("chain", f"{port} enters {target[1]} {target[2]} and {outlet} is open")
                        break
                    continue
                flop = target[1]
                if flop in visited:
                    self.faults.add("chain", f"{port} comes back to {flop}")
                    break
                visited.add(flop)
                flops.append(flop)
                net = None
                for pin in self.output_pins(flop):
                    net = self.design.net_of.get((flop, pin), net)
                if net is None:
                    self.faults.add("chain", f"{port} stops at {flop}, whose output is open")
                    break
            else:
                self.faults.add("chain", f"{port} does not end")
            found.append((port, end, flops, blocks))
        return found


PLAN_FIELDS = ["name", "group", "kind", "master", "x", "y", "orient"]


def read_plan(path, lef_paths, faults):
    """Cells of a plan that the spare stage stored, and the cell sizes, or None."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.add("plan", f"cannot read {path}: {error.strerror}")
        return None
    if not lines or lines[0].split(",") != PLAN_FIELDS:
        faults.add("plan", f"{path} does not start with '{','.join(PLAN_FIELDS)}'")
        return None
    cells = []
    names = set()
    for number, line in enumerate(lines[1:], 2):
        values = line.split(",")
        if len(values) != len(PLAN_FIELDS):
            faults.add("plan", f"{path} line {number}: {len(values)} fields")
            continue
        cell = dict(zip(PLAN_FIELDS, values))
        try:
            cell["x"], cell["y"] = int(cell["x"]), int(cell["y"])
        except ValueError:
            faults.add("plan", f"{path} line {number}: place '{cell['x']} {cell['y']}' is not in database units")
            continue
        if spare_plan.MASTERS.get(cell["kind"]) != cell["master"] or cell["orient"] not in ORIENTS:
            faults.add("plan", f"{path} line {number}: {cell['kind']} {cell['master']} {cell['orient']} is not a spare")
            continue
        pattern = rf"spare_{re.escape(cell['group'])}_{cell['kind']}\d+"
        if cell["name"] in names or not re.fullmatch(pattern, cell["name"]):
            faults.add("plan", f"{path} line {number}: name {cell['name']} is repeated or not its group's")
            continue
        names.add(cell["name"])
        cells.append(cell)
    if not cells:
        faults.add("plan", f"{path} holds no spare")
    if faults.lines:
        return None
    try:
        sizes = spare_plan.read_lef_sizes(lef_paths)
    except OSError as error:
        faults.add("read", f"cannot read a LEF: {error.strerror}")
        return None
    for master in sorted({cell["master"] for cell in cells} - set(sizes)):
        faults.add("read", f"no LEF gives the size of {master}")
    return None if faults.lines else (cells, sizes)


def check(level, def_path, lef_paths, taken_path, narrow=False, plan_path=None):
    faults = Faults()
    notes = []

    # Plan, cells and nets
    if plan_path:
        stored = read_plan(plan_path, lef_paths, faults)
        if stored is None:
            return faults, notes, None
        cells, sizes = stored
        notes.append(f"plan read from {plan_path}")
    else:
        try:
            cells, sizes = spare_plan.plan(level, def_path, lef_paths, narrow)
        except SystemExit:
            faults.add("plan", f"no plan could be drawn from {def_path}")
            return faults, notes, None
        except OSError as error:
            faults.add("plan", f"no plan could be drawn from {def_path}: {error.strerror}")
            return faults, notes, None
    lef_pins, blocks = read_lef_pins(lef_paths, faults)
    design = Design(def_path, faults)
    if faults.lines:
        return faults, notes, None
    for master in sorted({component[0] for component in design.components.values()} - set(lef_pins)):
        faults.add("read", f"no LEF describes {master}")
    if faults.lines:
        return faults, notes, None
    planned = {cell["name"]: cell for cell in cells}
    taken = set()
    if taken_path:
        try:
            names = open(taken_path).read().split()
        except OSError as error:
            faults.add("read", f"cannot read {taken_path}: {error.strerror}")
            return faults, notes, None
        for name in names:
            if name not in planned:
                faults.add("taken", f"{name} is not a planned spare")
            else:
                taken.add(name)
    checker = Checker(design, lef_pins, blocks, faults)

    # Presence, master, place and status
    for cell in cells:
        name = cell["name"]
        component = design.components.get(name)
        if component is None:
            faults.add("missing", f"{name} ({cell['master']}) is not in the layout")
            continue
        master, status, place = component
        if master != cell["master"]:
            faults.add("master", f"{name} is {master}, planned {cell['master']}")
        planned_place = (cell["x"], cell["y"], cell["orient"])
        if place != planned_place:
            shown = "( %d %d ) %s" % place if place else "unplaced"
            faults.add("place", f"{name} is at {shown}, planned ( %d %d ) %s" % planned_place)
        if status != "FIXED":
            faults.add("status", f"{name} is {status}, not FIXED")
    for name in design.components:
        if name.startswith("spare_") and name not in planned:
            faults.add("extra", f"{name} is named as a spare but is not in the plan")

    # Low tie nets of the groups
    groups = {}
    for cell in cells:
        groups.setdefault(cell["group"], []).append(cell)
    tie_of = {}
    for group in groups:
        tie = f"spare_{group}_tielo0"
        net = f"{tie}_net"
        tie_of[group] = net
        if tie not in planned or tie not in design.components:
            continue
        if tie in taken:
            notes.append(f"{net} is not checked because {tie} is taken")
            continue
        if net not in design.nets:
            faults.add("tie", f"net {net} is not in the layout")
            continue
        if design.net_of.get((tie, "L")) != net:
            faults.add("tie", f"{tie} L is not on {net}")
        for owner, pin in design.nets[net]:
            if owner == "PIN" or owner not in planned or planned[owner]["group"] != group:
                faults.add("tie", f"{net} reaches {owner} {pin}, outside group {group}")
            elif owner != tie and checker.direction(owner, pin) != "INPUT":
                faults.add("tie", f"{net} reaches output {owner} {pin}")

    # Inputs and outputs of spare gates, clock gates and the high tie
    for cell in cells:
        name = cell["name"]
        if name in taken or name not in design.components or cell["kind"] in ("flop", "tielo"):
            continue
        pins = lef_pins.get(design.components[name][0], {})
        for pin, (direction, use) in sorted(pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            net = design.net_of.get((name, pin))
            tie = tie_of[cell["group"]]
            if direction == "INPUT" and net != tie:
                faults.add("input", f"{name} {pin} is {'on ' + net if net else 'open'}, not on {tie}")
            elif direction == "OUTPUT" and net is not None and len(design.nets[net]) > 1:
                others = [f"{o} {p}" for o, p in design.nets[net] if (o, p) != (name, pin)]
                faults.add("output", f"{name} {pin} drives net {net} with {len(others)} other pins ({others[0]} ...)")

    # Spare flops: tie, clock, scan enable
    flops = [cell for cell in cells if cell["kind"] == "flop"]
    for cell in flops:
        name = cell["name"]
        if name in taken or name not in design.components:
            continue
        net = design.net_of.get((name, "D"))
        tie = tie_of[cell["group"]]
        if net != tie:
            faults.add("input", f"{name} D is {'on ' + net if net else 'open'}, not on {tie}")
        clock = "reg_clk" if cell["group"].startswith("register") else "clk"
        net = design.net_of.get((name, "CLK"))
        port, reason = checker.trace_back(net, CLOCK_PASSES) if net else (None, "CLK is open")
        if port != clock:
            faults.add("clock", f"{name} CLK does not reach port {clock}: {reason or 'reaches port ' + port}")
        net = design.net_of.get((name, "SE"))
        port, reason = checker.trace_back(net, BUFFER_PASSES) if net else (None, "SE is open")
        if port != "scan_en":
            faults.add("scan enable", f"{name} SE does not reach port scan_en: {reason or 'reaches port ' + port}")

    # Scan chains
    membership = {}
    for port, end, chain, passed in checker.chains():
        spares = [flop for flop in chain if flop in planned]
        through = f", through {', '.join(passed)}" if passed else ""
        notes.append(f"chain {port} to {end or 'no end'}: {len(chain)} flops ({len(spares)} spare){through}")
        for flop in chain:
            membership[flop] = membership.get(flop, 0) + 1
    for cell in flops:
        name = cell["name"]
        if name in taken or name not in design.components:
            continue
        count = membership.get(name, 0)
        if count != 1:
            faults.add("chain", f"{name} is in {count} chains")

    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    summary = f"{len(groups)} groups, {len(cells)} cells, {len(flops)} flops, {area:.2f} um2"
    if taken:
        notes.append(f"{len(taken)} spares taken, checked for place only")
    return faults, notes, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--taken", help="file of spare names that an ECO has used, one a line")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--narrow", action="store_true", help="the plan was drawn with spare_plan.py --narrow")
    source.add_argument("--plan-file", help="the plan that the spare stage stored, in place of one drawn again")
    args = parser.parse_args()
    faults, notes, summary = check(args.level, args.def_file, args.lef, args.taken, args.narrow, args.plan_file)
    for line in notes + faults.lines:
        print(line)
    if faults.lines:
        print(f"FAIL spares {args.level}: {len(faults.lines)} faults")
        sys.exit(1)
    print(f"PASS spares {args.level}: {summary}")


if __name__ == "__main__":
    main()
