#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate-level netlist from scan_out back to scan_in."""

import argparse
import re
import sys
from pathlib import Path

from netlist import NetlistError, cell_outputs, read_netlists

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.chains = {}

    def pin_is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        if cell in self.outputs:
            return pin in self.outputs[cell]
        return None

    def connectivity(self, module):
        root = {}

        def find(bit):
            while root.get(bit, bit) != bit:
                root[bit] = root.get(root[bit], root[bit])
                bit = root[bit]
            return bit

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                if a.startswith("1'b"):
                    root[b] = a
                else:
                    root[a] = b

        # Cells of no known model drive nothing here, so a chain through one reads as undriven.
        drivers = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if not self.pin_is_output(cell, pin):
                    continue
                if cell in self.modules:
                    sub = self.modules[cell]
                    pin_bits = sub.bits(pin)
                    for sub_bit, bit in zip(pin_bits, bits):
                        drivers[find(bit)] = (cell, name, pins, sub_bit)
                else:
                    for bit in bits:
                        drivers[find(bit)] = (cell, name, pins, pin)
        return find, drivers

    def trace(self, module_name):
        if module_name in self.chains:
            return self.chains[module_name]
        if module_name not in self.modules:
            raise NetlistError(f"no module {module_name} in the netlists")
        module = self.modules[module_name]
        find, drivers = self.connectivity(module)
        inputs = {find(bit): bit for bit in module.port_bits("input")}
        outs = [bit for bit in module.bits("scan_out")] if "scan_out" in module.direction else []
        if not outs:
            raise NetlistError(f"{module_name} has no scan_out port")

        # Port behind a net, through buffers, inverters and clock gates
        def source_of(bit):
            inverted = 0
            net = find(bit)
            for _ in range(10000):
                if net in inputs:
                    return inputs[net], inverted
                if net not in drivers:
                    return None, inverted
                cell, _, pins, _ = drivers[net]
                if INVERTER.match(cell):
                    inverted ^= 1
                elif not (BUFFER.match(cell) or CLOCK_GATE.match(cell)):
                    return None, inverted
                net = find(pins["CLK" if CLOCK_GATE.match(cell) else "A"][0])
            raise NetlistError(f"{module_name}: loop behind {bit}")

        chains = {}
        chained = {}
        faults = []
        for out in outs:
            number = int(re.search(r"\[(\d+)\]$", out).group(1)) if out.endswith("]") else 0
            length = 0
            inverted = 0
            clocks = set()
            net = find(out)
            fault = None
            while True:
                if net in inputs:
                    if inputs[net] != f"scan_in[{number}]":
                        fault = f"starts at {inputs[net]}"
                    break
                if net.startswith("1'b"):
                    fault = f"is tied to {net} {length} flops before scan_out"
                    break
                if net not in drivers:
                    fault = f"has no driver on {net} {length} flops before scan_out"
                    break
                cell, name, pins, pin = drivers[net]
                if SCAN_FLOP.match(cell):
                    if name in chained:
                        fault = f"meets {name} twice"
                        break
                    chained[name] = number
                    length += 1
                    inverted ^= pin == "QN"
                    source, enable_inverted = source_of(pins["SE"][0])
                    if source != "scan_en" or enable_inverted:
                        faults.append(f"{name} takes SE from {source or 'logic'}{' inverted' if enable_inverted else ''}")
                    clocks.add(source_of(pins["CLK"][0])[0] or "unknown")
                    net = find(pins["SI"][0])
                elif BUFFER.match(cell):
                    net = find(pins["A"][0])
                elif INVERTER.match(cell):
                    inverted ^= 1
                    net = find(pins["A"][0])
                elif cell in self.modules:
                    inner = self.trace(cell)
                    inner_bit = int(re.search(r"\[(\d+)\]$", pin).group(1)) if pin.endswith("]") else 0
                    if not pin.startswith("scan_out"):
                        fault = f"passes through {name}.{pin}"
                        break
                    sub_length, sub_inverted, sub_clocks = inner["chains"][inner_bit]
                    length += sub_length
                    inverted ^= sub_inverted
                    for sub_clock in sub_clocks:
                        connected = pins.get(sub_clock)
                        clocks.add(source_of(connected[0])[0] or "unknown" if connected else "unknown")
                    sub_bits = self.modules[cell].bits("scan_in")
                    net = find(pins["scan_in"][sub_bits.index(f"scan_in[{inner_bit}]")]) \
                        if len(sub_bits) > 1 else find(pins["scan_in"][0])
                else:
                    fault = f"passes through {cell} {name} {length} flops before scan_out"
                    break
            if fault:
                faults.append(f"chain {number} {fault}")
            elif len(clocks) != 1 or "unknown" in clocks:
                faults.append(f"chain {number} runs on clocks {sorted(clocks)}")
            chains[number] = (length, inverted, sorted(clocks))

        scan_flops = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
        missed = [name for name in scan_flops if name not in chained]
        if missed:
            faults.append(f"{len(missed)} scan flops on no chain, such as {', '.join(missed[:3])}")
        if sorted(chains) != list(range(len(chains))):
            faults.append(f"scan_out bits {sorted(chains)} are not numbered from 0")
        result = {"chains": [chains[number] for number in sorted(chains)], "faults": faults,
                  "flops": len(scan_flops)}
        self.chains[module_name] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist, then those of its hard blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", type=Path, required=True, help="cell models, for pin directions")
    parser.add_argument("--expect", type=Path, help="file of lengths and inversions for the shift bench")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        design = Design(modules, cell_outputs(arguments.cells))
        result = design.trace(arguments.top)
        for name in modules:
            if name != arguments.top and name in design.chains:
                for fault in design.chains[name]["faults"]:
                    result["faults"].append(f"{name}: {fault}")
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)

    print(f"{'chain':>5} {'length':>7} {'inverted':>8}  clock")
    for number, (length, inverted, clocks) in enumerate(result["chains"]):
        print(f"{number:>5} {length:>7} {inverted:>8}  {' '.join(clocks)}")
    print(f"{arguments.top}: {result['flops']} scan flops of its own, "
          f"{sum(length for length, _, _ in result['chains'])} flops on {len(result['chains'])} chains")

    if result["faults"]:
        for fault in result["faults"][:20]:
            print(f"SCAN FAIL: {fault}")
        sys.exit(1)

    if arguments.expect:
        arguments.expect.parent.mkdir(parents=True, exist_ok=True)
        lines = [f"// Generated by scripts/scan_chains.py from {arguments.netlists[0]}: length * 2 + inverted"]
        lines += [f"{length * 2 + inverted:08x}" for length, inverted, _ in result["chains"]]
        arguments.expect.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
