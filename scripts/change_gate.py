#!/usr/bin/env python3
"""Write a copy of a netlist in which the gate that drives an output port,
behind its buffers, has the dual function (AND for OR, NAND for NOR, XOR for
XNOR), as a bad input for the equivalence check."""

import argparse
import re
import sys

from scan_chains import base_cell, read_netlist

DUALS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR", "XNOR": "XOR"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="box_ready")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    net = args.port
    while net in drivers:
        name, _ = drivers[net]
        master, connections = cells[name]
        if not base_cell(master).startswith(("BUF", "HB")):
            break
        net = connections["A"]
    else:
        print(f"gate: nothing drives {args.port}")
        return 1

    kind = re.match(r"[A-Z]+", master).group(0)
    if kind not in DUALS:
        print(f"gate: {name} ({master}) drives {args.port} and has no dual")
        return 1
    twin = DUALS[kind] + master[len(kind):]

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)" + re.escape(master) + r"(\s+" + re.escape(name) + r"\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + twin + match.group(2), text)
    if count != 1:
        print(f"gate: {name} found {count} times")
        return 1
    open(args.output, "w").write(text)
    print(f"gate: {name} drives {args.port}, {master} replaced by {twin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
