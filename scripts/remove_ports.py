#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    body = text[body_start:body_end]
    for port in args.ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        names.remove(port)

        # The port's nets stay, so the cells that drove it remain connected
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} has {count} output declarations in {args.top}")

    port_list = ",\n    ".join(names)
    text = text[:header.start()] + f"module {args.top} ({port_list});" + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
