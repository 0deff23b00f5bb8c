#!/usr/bin/env python3
"""Spares for an ECO's mapped logic: each gate takes the nearest free spare of its cell.

Reads the patch description of scripts/eco_patch.py, the logic mapped onto the spares' cells and
the routed DEF. Writes the layout edits as Tcl calls of eco_connect (the ECO stage defines it) and
a table of what each gate took.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_netlists  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "H", "L", "GCLK"}
# Loads beyond which a rewired net is driven through a strong spare buffer
FANOUT = 4


def fail(message):
    print(f"eco assign: {message}", file=sys.stderr)
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no components")
    for m in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
        places[unescape(m.group(1))] = (m.group(2), int(m.group(3)), int(m.group(4)))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no nets")
    for block in section.group(1).split(";"):
        m = re.match(r"\s*- (\S+)", block)
        if not m:
            continue
        name = unescape(m.group(1))
        head = block.split("+")[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    return places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--new-cells", action="store_true",
                        help="a placement ECO: new cells at the wanted places in place of spares")
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    module = read_netlists([Path(args.mapped)])["eco_logic"]
    places, nets = read_def(args.def_file)

    # Free spares by cell
    free = {}
    for name, (master, x, y) in places.items():
        if name.startswith("spare_"):
            free.setdefault(master, []).append((name, x, y))

    # Where each module input lives in the layout
    inputs = patch["inputs"]
    source_net = {}
    anchor = {}
    flops = {}
    added = [t for t in patch["targets"] if t.get("kind") == "added"]
    for target in added:
        flops[target["register"]] = None

    def net_place(net):
        pins = nets.get(net)
        if pins is None:
            fail(f"routed net {net} is not in the DEF")
        points = [places[inst][1:] for inst, pin in pins if inst in places and inst != "PIN"]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for port, cut in inputs.items():
        if "base" in cut:
            source_net[port] = cut["base"]
            anchor[port] = net_place(cut["base"])

    # Module nets, their drivers and loads
    alias = {unescape(a): unescape(b) for a, b in module.aliases}
    gates = []
    for master, name, pins in module.instances:
        pins = {pin: unescape(bits[0]) if bits else None for pin, bits in pins.items()}
        pins = {pin: alias.get(net, net) for pin, net in pins.items()}
        gates.append((name, master, pins))
    outputs = {f"eco_out{i}": t for i, t in enumerate(patch["targets"])}

    # Places of the targets
    def pins_place(pins):
        points = [places[inst][1:] for inst, _ in pins]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for port, target in outputs.items():
        if "pins" in target:
            anchor[port] = pins_place(target["pins"])
        if "register" in target and target.get("kind") != "added":
            reg = target["register"]
            if reg not in places:
                fail(f"register {reg} is not in the DEF")
            anchor[port] = places[reg][1:]

    # Desired place of each gate: the mean of what it connects to, refined a few times
    position = {}
    for _ in range(6):
        for name, master, pins in gates:
            points = []
            for pin, net in pins.items():
                if net in anchor and anchor[net] is not None:
                    points.append(anchor[net])
                for other, _, other_pins in gates:
                    if other != name and net in other_pins.values() and other in position:
                        points.append(position[other])
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name, master, pins in gates:
        if name not in position:
            fail(f"gate {name} connects to nothing placed")

    # Added registers take spare flops near the logic that they feed and read
    flop_master = "SDFHx1_ASAP7_75t_L"
    for register in flops:
        points = [position[n] for n, _, pins in gates
                  if any(net in (f"r_{re.sub(r'[^A-Za-z0-9_]', '_', register)}",) for net in pins.values())]
        points += [position[n] for n, _, pins in gates for port, t in outputs.items()
                   if t.get("register") == register and port in pins.values()]
        if not points:
            fail(f"added register {register} connects to no gate")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        choices = sorted(free.get(flop_master, []), key=lambda s: abs(s[1] - x) + abs(s[2] - y))
        if not choices:
            fail("no spare flop is left")
        flops[register] = choices[0]
        free[flop_master].remove(choices[0])

    # Enough spares of each cell?
    needed = {}
    for name, master, pins in gates:
        needed[master] = needed.get(master, 0) + 1
    short = {m: (n, len(free.get(m, []))) for m, n in needed.items() if n > len(free.get(m, []))}
    for master, count in sorted(needed.items()):
        print(f"eco assign: {master:24s} needed {count:4d}, free {len(free.get(master, [])):4d}")
    if short and not args.new_cells:
        fail("too few spares: " + ", ".join(f"{m} {n} needed, {f} free" for m, (n, f) in sorted(short.items())))

    # Gates take spares, most distant first so that they get the nearest ones of their cell
    taken = {}
    order = sorted(gates, key=lambda g: -min((abs(position[g[0]][0] - s[1]) + abs(position[g[0]][1] - s[2])
                                              for s in free.get(g[1], [(None, 1e12, 1e12)])), default=0))
    created = []
    for name, master, pins in order:
        x, y = position[name]
        if args.new_cells:
            cell = "eco_cell_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
            taken[name] = (cell, round(x), round(y))
            created.append((cell, master, round(x), round(y)))
            continue
        choices = sorted(free.get(master, []), key=lambda s: abs(s[1] - x) + abs(s[2] - y))
        if not choices:
            fail(f"no spare {master} is left for {name}")
        taken[name] = choices[0]
        free[master].remove(choices[0])

    # Refinement: each gate moves to the free spare of its cell, or swaps with a taken one, that is
    # nearest to the mean of the places it connects to, as they now stand
    if not args.new_cells:
        by_net = {}
        for name, master, pins in gates:
            for net in pins.values():
                by_net.setdefault(net, []).append(name)

        def wanted(name, pins):
            points = []
            for net in pins.values():
                if net in anchor and anchor[net] is not None:
                    points.append(anchor[net])
                points += [taken[other][1:] for other in by_net.get(net, []) if other != name]
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        def cost(name, pins, place):
            x, y = wanted(name, pins)
            return abs(place[0] - x) + abs(place[1] - y)

        for _ in range(8):
            moved = 0
            for name, master, pins in gates:
                x, y = wanted(name, pins)
                here = taken[name]
                best = min(free.get(master, []), key=lambda s: abs(s[1] - x) + abs(s[2] - y), default=None)
                if best and abs(best[1] - x) + abs(best[2] - y) < abs(here[1] - x) + abs(here[2] - y) - 500:
                    free[master].remove(best)
                    free[master].append(here)
                    taken[name] = best
                    moved += 1
            if not moved:
                break

    # A rewiring of more than a few pins gets a strong driver: the new logic drives them through
    # the strong spare buffer nearest to their centre
    drivers = {}
    strong = "BUFx4f_ASAP7_75t_L"
    for port, target in outputs.items():
        if "pins" not in target or len(target["pins"]) <= FANOUT:
            continue
        x, y = pins_place(target["pins"])
        if args.new_cells:
            cell = f"eco_cell_drive{len(drivers)}"
            drivers[port] = (cell, round(x), round(y))
            created.append((cell, strong, round(x), round(y)))
            continue
        choices = sorted(free.get(strong, []), key=lambda s: abs(s[1] - x) + abs(s[2] - y))
        if not choices:
            fail(f"no strong spare buffer is left for {port}")
        drivers[port] = choices[0]
        free[strong].remove(choices[0])

    # Nets of the edit
    def layout_net(net):
        if net in source_net:
            return source_net[net]
        for register, spare in flops.items():
            if net == "r_" + re.sub(r"[^A-Za-z0-9_]", "_", register):
                pins = [n for n, p in nets.items() if (spare[0], "QN") in p]
                if not pins:
                    fail(f"spare flop {spare[0]} has no QN net")
                return pins[0]
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    lines = ["# Generated by scripts/eco_assign.py: connections of the ECO's spares"]
    rows = []
    for cell, master, x, y in created:
        lines.append(f"eco_create {{{cell}}} {master} {x} {y}")
    for port, (spare, x, y) in drivers.items():
        lines.append(f"eco_connect {{{spare}}} A {{{layout_net(port)}}}")
        lines.append(f"eco_connect {{{spare}}} Y {{eco_drive_{port}}}")
        rows.append({"gate": f"driver of {port}", "cell": strong, "spare": spare, "x_um": x / 1000,
                     "y_um": y / 1000, "wanted_x_um": "", "wanted_y_um": "",
                     "nets": f"A={layout_net(port)} Y=eco_drive_{port}"})
    for name, master, pins in gates:
        spare, x, y = taken[name]
        for pin, net in sorted(pins.items(), key=lambda item: item[0] in OUTPUT_PINS):
            if net is None:
                continue
            target = layout_net(net)
            lines.append(f"eco_connect {{{spare}}} {pin} {{{target}}}")
        rows.append({"gate": name, "cell": master, "spare": spare, "x_um": x / 1000, "y_um": y / 1000,
                     "wanted_x_um": round(position[name][0] / 1000, 2),
                     "wanted_y_um": round(position[name][1] / 1000, 2),
                     "nets": " ".join(f"{p}={layout_net(n)}" for p, n in sorted(pins.items()) if n)})
    for register, (spare, x, y) in flops.items():
        rows.append({"gate": register, "cell": flop_master, "spare": spare, "x_um": x / 1000, "y_um": y / 1000,
                     "wanted_x_um": "", "wanted_y_um": "", "nets": "added register"})

    # Targets: register D pins, added flops' D pins
    for port, target in outputs.items():
        net = alias.get(port, port)
        driven = any(net in pins.values() for _, _, pins in gates)
        source = layout_net(net) if driven else layout_net(alias.get(port, port))
        if "pins" in target:
            if not driven:
                fail(f"nothing in the mapped logic drives {port}")
            sink_net = f"eco_drive_{port}" if port in drivers else source
            for instance, pin in target["pins"]:
                lines.append(f"eco_connect {{{instance}}} {pin} {{{sink_net}}}")
            continue
        if "register" in target:
            register = target["register"]
            inst = flops[register][0] if target.get("kind") == "added" else register
            lines.append(f"eco_connect {{{inst}}} D {{{source}}}")
        else:
            fail(f"target {target} is an output port, which an ECO on spares does not drive here")

    Path(args.edits).write_text("\n".join(lines) + "\n")
    with open(args.table, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["gate", "cell", "spare", "x_um", "y_um", "wanted_x_um",
                                                 "wanted_y_um", "nets"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"eco assign: {len(gates)} gates and {len(flops)} flops on spares, "
          f"{sum(len(t.get('pins', [])) for t in outputs.values())} pins rewired")


if __name__ == "__main__":
    main()
