#!/usr/bin/env python3
"""Logic of a functional ECO: what a patched synthesis adds to a routed netlist.

Both netlists are simulated for one clock cycle from the same random register states, inputs and
macro outputs. A register whose next state differs is changed. Its cone in the patched netlist is
walked back to nets whose values a routed net already has (or has inverted); what lies above those
nets is the new logic. It is written as plain Verilog assignments for mapping onto spare cells,
with a description of where its inputs come from and which register pins its outputs drive.
Random values only propose the cuts: the equivalence check of the patched layout decides.
"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_netlists  # noqa: E402

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
# A net whose value is this rare is never taken as a cut, because a rare net can match another
# one by chance; the walk goes through it to its inputs.
RARE = 64
# Blocks of the random values, each at its own bias per input
BLOCKS = 16


def fail(message):
    print(f"eco patch: {message}", file=sys.stderr)
    sys.exit(2)


def read_liberty(paths):
    """Cells: output functions, register next states and pin directions."""
    cells = {}
    for path in paths:
        text = open(path).read() if not path.endswith(".gz") else __import__("gzip").open(path, "rt").read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            cell = {"outputs": {}, "inputs": [], "next": None, "clock": False}
            for pin, body in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                    cell["outputs"][pin] = function.group(1) if function else None
            ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", block, re.S)
            if ff:
                cell["next"] = (ff.group(1), re.search(r'next_state\s*:\s*"([^"]*)"', ff.group(3)).group(1))
            if "clock_gating_integrated_cell" in block:
                cell["clock"] = True
            cells[name] = cell
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict of pin values."""
    if text is None:
        return None
    if text.strip() in ("0", "1"):
        value = int(text.strip())
        return lambda pins: MASK if value else 0
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(expression, text, "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


class Design:
    """One flat netlist with a value on each net."""

    def __init__(self, path, top, cells):
        modules = read_netlists([Path(path)])
        if top not in modules:
            fail(f"{path} has no module {top}")
        self.module = modules[top]
        self.cells = cells
        self.alias = {}
        for left, right in self.module.aliases:
            self.alias[self.norm(left)] = self.norm(right)
        self.driver = {}
        self.registers = {}
        self.instances = {}
        self.loads = {}
        for master, name, pins in self.module.instances:
            pins = {pin: [self.net(bit) for bit in bits] for pin, bits in pins.items()}
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if cell is not None and pin in cell["outputs"]:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
            if cell is not None and cell["next"]:
                self.registers[name] = master
        self.values = {}
        # Values that single input pins see in place of their net's, for trial rewiring
        self.override = {}

    @staticmethod
    def norm(bit):
        return bit.lstrip("\\")

    def net(self, bit):
        bit = self.norm(bit)
        seen = 0
        while bit in getattr(self, "alias", {}) and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def value(self, net, free):
        """Value of a net, evaluating its cone on first use."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = free(("net", current))
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["next"] or cell["clock"]:
                self.values[current] = free(("register", name)) if cell["next"] else 0
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.values[current] = MASK
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            missing = [n for p in cell["inputs"] for n in pins.get(p, []) if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = compile_function(cell["outputs"][pin])
            if function is None:
                fail(f"{master}/{pin} has no function")
            inputs = {p: self.override.get((name, p, 0), self.values[pins[p][0]]) if pins.get(p) else 0
                      for p in cell["inputs"]}
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]

    def next_state(self, name, free):
        master, pins = self.instances[name]
        cell = self.cells[master]
        _, text = cell["next"]
        inputs = {}
        for pin in cell["inputs"]:
            if pin in ("SE",):
                inputs[pin] = 0
            elif pins.get(pin):
                inputs[pin] = self.override.get((name, pin, 0), self.value(pins[pin][0], free))
            else:
                inputs[pin] = 0
        return compile_function(text)(inputs)


class Free:
    """Random values of registers, ports and macro outputs, shared by name between the designs."""

    def __init__(self, seed, held):
        self.random = random.Random(seed)
        self.values = {}
        self.held = held

    def __call__(self, key):
        kind, name = key
        if kind == "net" and name in self.held:
            return MASK if self.held[name] else 0
        if key not in self.values:
            self.values[key] = self.biased()
        return self.values[key]

    def biased(self):
        """Blocks of values, each with a bias of its own, so that enables that need many inputs
        at one level are seen often enough to tell nets apart."""
        value = 0
        block = WIDTH // BLOCKS
        for index in range(BLOCKS):
            level = self.random.choice((1, 2, 3, 4, 5)) if index else 3
            words = [self.random.getrandbits(block) for _ in range(3)]
            if level == 1:
                bits = words[0] & words[1] & words[2]
            elif level == 2:
                bits = words[0] & words[1]
            elif level == 3:
                bits = words[0]
            elif level == 4:
                bits = words[0] | words[1]
            else:
                bits = words[0] | words[1] | words[2]
            value |= bits << (index * block)
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER:PIN,PIN output pins of a macro")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--ignore", action="append", default=[], help="output ports left out (scan)")
    parser.add_argument("--out", required=True, help="folder for eco_logic.v and eco_patch.json")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    macro_pins = {}
    for item in args.macro:
        master, pins = item.split(":")
        macro_pins[master] = set(pins.split(","))
        cells[master] = {"outputs": {}, "inputs": [], "next": None, "clock": False}
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)

    base = Design(args.base, args.top, cells)
    patched = Design(args.patched, args.top, cells)
    unknown = sorted({m for m, _ in list(base.instances.values()) + list(patched.instances.values())
                      if m not in cells})
    unknown = [m for m in unknown if not m.startswith(("FILLER", "TAPCELL"))]
    if unknown:
        fail(f"cells without a model: {', '.join(unknown[:10])}")
    free = Free(args.seed, held)

    # Macro outputs are free values named by instance and pin in both designs
    for design in (base, patched):
        for name, (master, pins) in design.instances.items():
            if master in macro_pins:
                for pin, nets in pins.items():
                    if pin in macro_pins[master]:
                        for index, net in enumerate(nets):
                            bit = len(nets) - 1 - index
                            design.values[net] = free(("macro", f"{name}/{pin}[{bit}]"))

    # Compare points: registers' next states, macro input pins and output ports
    points = {}
    for name in patched.registers:
        points[("reg", name)] = None
    for name, (master, pins) in patched.instances.items():
        if master in macro_pins:
            for pin, nets in pins.items():
                if pin not in macro_pins[master]:
                    for index in range(len(nets)):
                        points[("macro", name, pin, index)] = None
    for bit in patched.module.port_bits("output"):
        if not any(re.fullmatch(pattern.replace("*", ".*"), bit) for pattern in args.ignore):
            points[("port", bit)] = None
    # Clock gates: the registers behind one follow its enable as much as their own inputs
    for name, (master, pins) in patched.instances.items():
        if cells.get(master, {}).get("clock") and pins.get("ENA"):
            points[("gate", name)] = None

    def point_value(design, point):
        if point[0] == "reg":
            return design.next_state(point[1], free)
        if point[0] == "gate":
            pins = design.instances[point[1]][1]
            return design.override.get((point[1], "ENA", 0), design.value(pins["ENA"][0], free))
        if point[0] == "macro":
            _, name, pin, index = point
            pins = design.instances[name][1]
            return design.override.get((name, pin, index), design.value(pins[pin][index], free))
        return design.value(design.net(point[1]), free)

    def point_sink(design, point):
        """The pin that a compare point reads, as (instance, pin, index), or the port's net."""
        if point[0] == "reg":
            return (point[1], "D", 0)
        if point[0] == "gate":
            return (point[1], "ENA", 0)
        if point[0] == "macro":
            return point[1:]
        return None

    def point_net(design, point):
        if point[0] == "reg":
            return design.instances[point[1]][1]["D"][0]
        if point[0] == "gate":
            return design.instances[point[1]][1]["ENA"][0]
        if point[0] == "macro":
            _, name, pin, index = point
            return design.instances[name][1][pin][index]
        return design.net(point[1])

    added = {p[1] for p in points if p[0] == "reg" and p[1] not in base.registers}
    removed = sorted(n for n in set(base.registers) - set(patched.registers) if not n.startswith("spare_"))
    target_values = {}
    wrong = set()
    for point in points:
        if point[0] == "reg" and point[1] in added:
            wrong.add(point)
            continue
        target_values[point] = point_value(patched, point)
        if target_values[point] != point_value(base, point):
            wrong.add(point)
    ports_wrong = sorted(p[1] for p in wrong if p[0] == "port")
    changed = sorted([(p[1], "added" if p[1] in added else "changed") for p in wrong if p[0] == "reg"])
    macros_wrong = sorted(f"{p[1]}/{p[2]}[{p[3]}]" for p in wrong if p[0] == "macro")
    gates_wrong = sorted(p[1] for p in wrong if p[0] == "gate")
    report = {"changed": changed, "macro_inputs": macros_wrong, "clock_gates": gates_wrong, "outputs": ports_wrong,
              "removed": removed}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not wrong:
        print("eco patch: the designs agree on every register, macro input and output")
        json.dump(report, open(out / "eco_patch.json", "w"), indent=1)
        return
    if ports_wrong:
        fail(f"output ports differ ({', '.join(ports_wrong[:5])}), which a rewiring of sinks does not reach here")

    # Every base net's value
    for net in list(base.driver) + list(base.loads):
        base.value(net, free)
    original = dict(base.values)

    def rare(value):
        ones = value.bit_count()
        return ones < RARE or ones > WIDTH - RARE

    def index_values(excluded=()):
        by_value = {}
        for net, value in base.values.items():
            if value is None or net.startswith("1'b") or net in excluded or rare(value):
                continue
            by_value.setdefault(value, net)
            by_value.setdefault(value ^ MASK, "~" + net)
        return by_value

    def walk(roots, by_value):
        """Patched gates above the nets whose values the layout already has."""
        cuts = {}
        gates = []
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                continue
            driver = patched.driver.get(net)
            if driver and driver[0] in added:
                cuts[net] = {"register": driver[0], "pin": driver[1]}
                continue
            value = patched.value(net, free)
            if value in by_value:
                cuts[net] = {"base": by_value[value]}
                continue
            if driver is None:
                fail(f"net {net} of the patched design has no driver and no routed twin")
            instance, pin = driver
            master, pins = patched.instances[instance]
            cell = cells[master]
            if cell["next"]:
                _, base_pins = base.instances[instance]
                cuts[net] = {"base": base_pins[pin][0]}
                continue
            if master.startswith(("TIEHI", "TIELO")):
                continue
            gates.append((instance, master, pin, {p: pins[p][0] for p in cell["inputs"] if pins.get(p)}, net))
            for p in cell["inputs"]:
                if pins.get(p):
                    stack.append(pins[p][0])
        return cuts, gates

    # Compare points that each base pin reaches
    port_nets = {}
    for bit in base.module.port_bits("output"):
        port_nets.setdefault(base.net(bit), []).append(("port", bit))
    reach_memo = {}

    def net_reach(net):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = frozenset()
        found = set(port_nets.get(net, []))
        for sink in base.loads.get(net, []):
            found |= pin_reach(sink)
        reach_memo[net] = frozenset(found)
        return reach_memo[net]

    def pin_reach(sink):
        instance, pin, index = sink
        master, pins = base.instances[instance]
        cell = cells.get(master)
        if master in macro_pins:
            return {("macro", instance, pin, index)}
        if cell is not None and cell["clock"]:
            return {("gate", instance)} if pin == "ENA" else set()
        if cell is None:
            return set()
        if cell["next"]:
            return {("reg", instance)} if pin == "D" else set()
        found = set()
        for out_pin in cell["outputs"]:
            for out in pins.get(out_pin, []):
                found |= net_reach(out)
        return found

    def fanout(sinks):
        """Nets whose values follow the given sink pins."""
        found = set()
        stack = []
        for instance, pin, index in sinks:
            master, pins = base.instances[instance]
            cell = cells.get(master)
            if cell and not cell["next"] and not cell["clock"] and master not in macro_pins:
                for out_pin in cell["outputs"]:
                    stack += pins.get(out_pin, [])
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            for instance, pin, index in base.loads.get(current, []):
                master, pins = base.instances[instance]
                cell = cells.get(master)
                if cell and not cell["next"] and not cell["clock"] and master not in macro_pins:
                    for out_pin in cell["outputs"]:
                        stack += pins.get(out_pin, [])
        return found

    def fanin(nets):
        found = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            driver = base.driver.get(current)
            if driver is None:
                continue
            master, pins = base.instances[driver[0]]
            cell = cells.get(master)
            if cell is None or cell["next"] or cell["clock"]:
                continue
            for p in cell["inputs"]:
                stack += pins.get(p, [])
        return found

    def trial(sinks):
        """Points put right by giving each sink its value, and by how many values the reached
        points come nearer to the patched design's."""
        reached = set()
        for sink, _ in sinks:
            reached |= pin_reach(sink)
        before = sum((point_value(base, p) ^ target_values[p]).bit_count() for p in reached)
        region = fanout([sink for sink, _ in sinks])
        saved = {n: base.values.pop(n) for n in region if n in base.values}
        for sink, value in sinks:
            base.override[sink] = value
        after = 0
        fixed = set()
        for p in reached:
            distance = (point_value(base, p) ^ target_values[p]).bit_count()
            after += distance
            if not distance:
                fixed.add(p)
        for sink, _ in sinks:
            del base.override[sink]
        for n in region:
            base.values.pop(n, None)
        base.values.update(saved)
        return fixed, before - after

    def apply(sinks):
        for n in fanout([sink for sink, _ in sinks]):
            base.values.pop(n, None)
        for sink, value in sinks:
            base.override[sink] = value

    # Fallback: every wrong point's own pin takes the patched net
    fallback = []
    for point in sorted(wrong):
        if point[0] == "reg" and point[1] in added:
            continue
        fallback.append({"net": point_net(patched, point), "pins": [point_sink(base, point)], "points": 1})
    roots = [t["net"] for t in fallback]
    roots += [patched.instances[name][1]["D"][0] for name in added]
    cuts, gates = walk(roots, index_values())
    print(f"eco patch: {len(wrong)} compare points differ; each rewired alone takes {len(gates)} gates above "
          f"{len(cuts)} cuts")

    # Better: rewire the loads of one base net that reach only wrong points to a new net whose value
    # the patched design has, as long as that puts more points right
    candidates = [n for n in fanin([point_net(base, p) for p in wrong if p[0] != "reg" or p[1] not in added])
                  if n in base.values and base.values[n] is not None and not rare(base.values[n])]
    new_nets = [g[4] for g in gates if not rare(patched.value(g[4], free))]
    new_nets += [t["net"] for t in fallback if not t["net"].startswith("1'b")]
    new_nets = list(dict.fromkeys(new_nets))
    chosen = []
    remaining = set(wrong) - {p for p in wrong if p[0] == "reg" and p[1] in added}
    def choose(sinks, net, new_net, fixed):
        nonlocal remaining
        apply(sinks)
        remaining -= fixed
        new_value = patched.value(new_net, free)
        chosen.append({"net": new_net, "pins": [sink for sink, value in sinks if value == new_value],
                       "points": len(fixed), "from": net})
        inverted = [sink for sink, value in sinks if value != new_value]
        if inverted:
            chosen.append({"net": new_net, "invert": True, "pins": inverted, "points": 0, "from": net})
        print(f"eco patch: {len(sinks)} loads of {net} take {new_net}, {len(fixed)} points right, "
              f"{len(remaining)} still wrong")

    while remaining and len(chosen) < 40:
        singles = []
        for new_net in new_nets:
            new_value = patched.value(new_net, free)
            near = sorted(candidates, key=lambda n: (base.value(n, free) ^ new_value).bit_count())[:6]
            for net in near:
                old_value = base.value(net, free)
                if (old_value ^ new_value).bit_count() > WIDTH // 4:
                    continue
                # The net's copies through buffers and inverters change with it
                twins = [n for n in candidates if base.value(n, free) in (old_value, old_value ^ MASK)]
                sinks = []
                for twin in twins:
                    value = new_value if base.value(twin, free) == old_value else new_value ^ MASK
                    sinks += [(sink, value) for sink in base.loads.get(twin, []) if sink not in base.override
                              and pin_reach(sink) and pin_reach(sink) <= remaining]
                if not sinks:
                    continue
                fixed, nearer = trial(sinks)
                if args.verbose:
                    print(f"  {new_net} on {len(sinks)} loads of {net} and {len(twins) - 1} copies: "
                          f"{len(fixed)} put right, {nearer} values nearer")
                if nearer > 0:
                    singles.append((len(fixed), nearer, net, new_net, sinks, fixed))
        singles.sort(key=lambda item: (-item[0], -item[1]))
        if singles and singles[0][0] >= 2:
            _, _, net, new_net, sinks, fixed = singles[0]
            choose(sinks, net, new_net, fixed)
            continue

        # Two nets that only together put points right, such as a multiplexer's select and the
        # register's load enable
        pool = []
        for order in (lambda item: -item[1], lambda item: -len(item[4])):
            added_here = 0
            for item in sorted(singles, key=order):
                if item[2] not in [p[2] for p in pool]:
                    pool.append(item)
                    added_here += 1
                if added_here == 16:
                    break
        best = None
        for i in range(len(pool)):
            for j in range(i + 1, len(pool)):
                first, second = pool[i], pool[j]
                taken = {sink for sink, _ in first[4]}
                sinks = first[4] + [item for item in second[4] if item[0] not in taken]
                fixed, nearer = trial(sinks)
                if len(fixed) >= 2 and (best is None or len(fixed) > len(best[2])):
                    best = (first, second, fixed)
        if best is None:
            break
        first, second, fixed = best
        taken = {sink for sink, _ in first[4]}
        choose(first[4], first[2], first[3], set())
        choose([item for item in second[4] if item[0] not in taken], second[2], second[3], fixed)
    if chosen:
        overridden = [sink for t in chosen for sink in t["pins"]]
        still = [t for t in fallback if tuple(t["pins"][0]) in {point_sink(base, p) for p in remaining}]
        base.override.clear()
        base.values.clear()
        base.values.update(original)
        excluded = fanout(overridden)
        trial_targets = chosen + still
        trial_roots = [t["net"] for t in trial_targets] + [patched.instances[name][1]["D"][0] for name in added]
        trial_cuts, trial_gates = walk(trial_roots, index_values(excluded))
        print(f"eco patch: {len(chosen)} rewired nets and {len(still)} single pins take {len(trial_gates)} gates "
              f"above {len(trial_cuts)} cuts")
        if len(trial_gates) < len(gates):
            cuts, gates, targets = trial_cuts, trial_gates, trial_targets
        else:
            targets = fallback
    else:
        targets = fallback
    for name in added:
        targets.append({"register": name, "kind": "added", "net": patched.instances[name][1]["D"][0]})

    # Pins by the names the layout gives them
    def pin_name(sink):
        instance, pin, index = sink
        nets = base.instances[instance][1][pin]
        return [instance, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"]

    for target in targets:
        if "pins" in target:
            target["pins"] = [pin_name(tuple(sink)) for sink in target["pins"]]

    # New logic as assignments
    def ident(net):
        return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    # Module inputs are routed nets (or the outputs of added registers); a cut that has the
    # routed net's value inverted gets an inverter inside the module.
    inputs = {}
    body = []
    for net, cut in sorted(cuts.items()):
        if "register" in cut:
            port = "r_" + re.sub(r"[^A-Za-z0-9_]", "_", cut["register"])
            inputs[port] = cut
            body.append(f"  assign {ident(net)} = {port};")
            continue
        source = cut["base"]
        inverted = source.startswith("~")
        source = source.lstrip("~")
        port = "b_" + re.sub(r"[^A-Za-z0-9_]", "_", source)
        inputs[port] = {"base": source}
        body.append(f"  assign {ident(net)} = {'~' if inverted else ''}{port};")
    lines = ["module eco_logic ("]
    ports = [f"  input {port}" for port in sorted(inputs)]
    ports += [f"  output eco_out{index}" for index in range(len(targets))]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines += [f"  wire {ident(net)};" for net in sorted(cuts)]
    lines += [f"  wire {ident(gate[4])};" for gate in gates]
    lines += body
    for instance, master, pin, pins, net in gates:
        text = cells[master]["outputs"][pin]
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: ident(pins[m.group(1)]) if m.group(1) in pins
                            else "1'b0", text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  assign {ident(net)} = {expression};")
    for index, target in enumerate(targets):
        net = target["net"]
        source = net if net.startswith("1'b") else ident(net)
        if target.get("invert"):
            source = "~" + source
        lines.append(f"  assign eco_out{index} = {source};")
    lines.append("endmodule")
    (out / "eco_logic.v").write_text("// Generated by scripts/eco_patch.py\n" + "\n".join(lines) + "\n")

    report["gates"] = len(gates)
    report["inputs"] = inputs
    report["targets"] = [dict(t, port_name=f"eco_out{i}") for i, t in enumerate(targets)]
    json.dump(report, open(out / "eco_patch.json", "w"), indent=1)
    print(f"eco patch: {len(changed)} registers, {len(macros_wrong)} macro inputs and {len(gates_wrong)} clock "
          f"gate enables differ; "
          f"{len(targets)} targets, {len(gates)} gates of the patched synthesis above {len(cuts)} cuts")
    for name, kind in changed:
        print(f"  {kind:8s} {name}")
    for name in macros_wrong:
        print(f"  macro    {name}")
    for name in gates_wrong:
        print(f"  gate     {name}")
    for name in removed:
        print(f"  removed  {name}")


if __name__ == "__main__":
    main()
