#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist.

Each chain is followed back from its scan output port, through buffers,
inverters and the output AND gate, from scan flop to scan flop, to the scan
input port that feeds it. The result is one line per chain, in $readmemh form:
bit 16 holds the parity (1 where the output is the complement of the input)
and bits 15:0 the number of flops.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def base_cell(master):
    return master.split("_ASAP7")[0]


def read_netlist(path):
    text = open(path).read()
    top = re.search(r"^module\s+\w+", text, re.M)
    body = text[top.end():]
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            connections[pin] = net
            if pin in OUTPUT_PINS and not net.startswith("{"):
                if net in drivers:
                    raise SystemExit(f"scan: net {net} has two drivers")
                drivers[net] = (name, pin)
        cells[name] = (master, connections)
    return cells, drivers


def buffered_source(net, cells, drivers):
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        master, connections = cells[name]
        kind = base_cell(master)
        if kind.startswith(("INV", "CKINV")):
            inversions += 1
        elif not kind.startswith(("BUF", "HB")):
            break
        net = connections["A"]
    return net, inversions


def trace_chains(cells, drivers, count):
    """Per chain: its flops from output to input, source port, inversions, and
    for each flop the inversions from the scan output to its state; and errors."""
    scan_flops = {name for name, (master, _) in cells.items() if base_cell(master).startswith("SDFH")}
    on_chain = {}
    chains = []
    errors = []
    for chain in range(count):
        net = f"scan_out[{chain}]"
        flops = []
        marks = []
        inversions = 0
        passed_gate = False
        source = None
        while True:
            if net.startswith("scan_in["):
                source = int(net[len("scan_in["):-1])
                break
            if net not in drivers:
                errors.append(f"chain {chain}: net {net} after {len(flops)} flops has no driver")
                break
            name, pin = drivers[net]
            master, connections = cells[name]
            kind = base_cell(master)
            if kind.startswith("SDFH"):
                if name in on_chain:
                    errors.append(f"chain {chain}: flop {name} is already on chain {on_chain[name]}")
                    break
                if pin != "QN":
                    errors.append(f"chain {chain}: flop {name} drives the chain from pin {pin}")
                    break
                on_chain[name] = chain
                flops.append(name)
                inversions += 1
                marks.append(inversions)
                net = connections.get("SI", "")
            elif kind.startswith(("BUF", "HB")):
                net = connections["A"]
            elif kind.startswith(("INV", "CKINV")):
                inversions += 1
                net = connections["A"]
            elif kind.startswith("AND2") and not passed_gate and not flops:
                passed_gate = True
                enable, enable_inversions = buffered_source(connections["B"], cells, drivers)
                if enable != "scan_en" or enable_inversions % 2:
                    errors.append(f"chain {chain}: output gate {name} is enabled by {enable}, not scan_en")
                net = connections["A"]
            else:
                errors.append(f"chain {chain}: {name} ({master}) on the path after {len(flops)} flops")
                break
        if source is not None and not passed_gate:
            errors.append(f"chain {chain}: no output gate")
        chains.append((flops, source, inversions, marks))
    off_chain = sorted(scan_flops - set(on_chain))
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops on no chain, such as {', '.join(off_chain[:3])}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    chains, errors = trace_chains(cells, drivers, args.chains)
    lines = []
    for chain, (flops, source, inversions, _) in enumerate(chains):
        if source is None:
            continue
        if source != chain:
            print(f"scan: scan_out[{chain}] is fed from scan_in[{source}]")
        print(f"scan: chain {chain} {len(flops)} flops, {'inverting' if inversions % 2 else 'non-inverting'}")
        lines.append(f"{(inversions % 2) << 16 | len(flops):05x}")
    for error in errors:
        print(f"scan: error: {error}")
    if errors:
        return 1

    with open(args.output, "w") as output:
        output.write(f"// written by scripts/scan_chains.py from {args.netlist}\n")
        output.write("\n".join(lines) + "\n")
    print(f"scan: {sum(len(flops) for flops, *_ in chains)} scan flops on {args.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
