#!/usr/bin/env python3
"""Write a copy of a netlist with the scan inputs of two flops on different
chains exchanged, as a bad input for the scan shift simulation."""

import argparse
import re
import sys

from scan_chains import read_netlist, trace_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--first", type=int, nargs=2, default=(3, 400), metavar=("CHAIN", "FLOP"))
    parser.add_argument("--second", type=int, nargs=2, default=(9, 1200), metavar=("CHAIN", "FLOP"))
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    chains, errors = trace_chains(cells, drivers, args.chains)
    if errors:
        print("\n".join(errors))
        return 1

    # flops counted from the scan input
    names = []
    for chain, position in (args.first, args.second):
        flops = chains[chain][0][::-1]
        names.append(flops[position])
    nets = [cells[name][1]["SI"] for name in names]

    text = open(args.netlist).read()
    for name, net in zip(names, reversed(nets)):
        instance = re.search(r"\s" + re.escape(name) + r"\s*\(.*?\)\s*;", text, re.S)
        if not instance:
            print(f"swap: {name} not found")
            return 1
        replacement = ".SI(" + net + (" )" if net.startswith("\\") else ")")
        body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda match: replacement, instance.group(0))
        if count != 1:
            print(f"swap: {name} has {count} scan inputs")
            return 1
        text = text[:instance.start()] + body + text[instance.end():]
        print(f"swap: {name} takes its scan input from {net}")
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
