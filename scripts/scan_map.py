#!/usr/bin/env python3
"""List the flop at each position of each scan chain of a flat gate-level
netlist, and whether the bit shifted in at the chain's scan input reaches that
flop's state true or inverted."""

import argparse
import sys

from scan_chains import base_cell, buffered_source, read_netlist, trace_chains


def escaped(name):
    """A name as an escaped identifier, which the simulator takes as equal to
    the same name written plain."""
    return name if name.startswith("\\") else "\\" + name


def reference_flops(path):
    cells, _ = read_netlist(path)
    flops = {}
    macros = []
    for name, (master, _) in cells.items():
        kind = base_cell(master)
        if kind.startswith(("DFF", "SDF", "DHL", "DLL")):
            flops[escaped(name)] = kind
        elif master.startswith("fakeram"):
            macros.append(escaped(name))
    return flops, sorted(macros)


def write_include(path, sources, chains, parities, flop_names, macros):
    # The reference flops are loaded through the nets inside the kit's model,
    # because forcing a pin forces the whole net on it and so every other
    # load of that net too. The model stores the complement of D.
    lines = [f"// written by scripts/scan_map.py from {' and '.join(sources)}"]
    lines.append(f"localparam int FLOPS = {len(flop_names)};")
    lines.append(f"localparam int CHAIN_LENGTH [{len(chains)}] = '{{{', '.join(str(len(c)) for c in chains)}}};")
    lines.append(f"localparam bit CHAIN_INVERT [{len(chains)}] = '{{{', '.join(str(p) for p in parities)}}};")
    polarity = "".join(str(invert) for chain in reversed(chains) for _, invert in reversed(chain))
    lines.append(f"localparam bit [FLOPS-1:0] LOAD_INVERT = {len(flop_names)}'b{polarity};")
    lines.append("logic flop_state [FLOPS];")
    lines.append("logic load_clock = 1'b0;")

    lines.append("")
    lines.append("task automatic force_flops();")
    for index, name in enumerate(flop_names):
        lines.append(f"  force dut.{name} .int_fwire_d = ~flop_state[{index}];")
        lines.append(f"  force dut.{name} .delayed_CLK = load_clock;")
    lines.append("endtask")

    lines.append("")
    lines.append("task automatic release_flops();")
    for name in flop_names:
        lines.append(f"  release dut.{name} .int_fwire_d;")
        lines.append(f"  release dut.{name} .delayed_CLK;")
    lines.append("endtask")

    lines.append("")
    lines.append("function automatic void read_flops(ref logic state [FLOPS]);")
    for index, name in enumerate(flop_names):
        lines.append(f"  state[{index}] = ~dut.{name} .QN;")
    lines.append("endfunction")

    # a forced variable keeps its value after release until its next write
    lines.append("")
    lines.append("task automatic macro_outputs_unknown();")
    for name in macros:
        lines.append(f"  force dut.{name} .rd_out = 'x;")
        lines.append(f"  release dut.{name} .rd_out;")
    lines.append("endtask")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--reference", help="netlist before scan insertion, whose flops carry the same names")
    parser.add_argument("--include", help="SystemVerilog include that loads and reads the reference's flops")
    args = parser.parse_args()
    if args.include and not args.reference:
        parser.error("--include needs --reference")

    cells, drivers = read_netlist(args.netlist)
    traced, errors = trace_chains(cells, drivers, args.chains)
    chains = []
    parities = []
    for chain, (flops, source, inversions, marks) in enumerate(traced):
        if source is not None and source != chain:
            errors.append(f"chain {chain}: fed from scan_in[{source}]")

        # positions counted from the scan input
        chains.append([(name, (inversions - mark) % 2) for name, mark in zip(reversed(flops), reversed(marks))])
        parities.append(inversions % 2)

    # every scan flop selects its scan input from scan_en alone
    for flops in chains:
        for name, _ in flops:
            enable, inversions = buffered_source(cells[name][1].get("SE", ""), cells, drivers)
            if enable != "scan_en" or inversions % 2:
                errors.append(f"flop {name} takes its scan enable from {enable or 'nothing'}")

    flop_names = [escaped(name) for flops in chains for name, _ in flops]
    macros = []
    if args.reference and not errors:
        reference, macros = reference_flops(args.reference)
        for name in flop_names:
            kind = reference.get(name)
            if kind is None:
                errors.append(f"flop {name} is not in {args.reference}")
            elif not kind.startswith("DFFHQN"):
                errors.append(f"flop {name} is a {kind} in {args.reference}")
        unloaded = sorted(set(reference) - set(flop_names))
        print(f"scan map: {len(unloaded)} flops of the reference on no chain" +
              (f": {' '.join(unloaded)}" if unloaded else ""))
        macro_names = sorted(escaped(name) for name, (master, _) in cells.items() if master.startswith("fakeram"))
        if macro_names != macros:
            errors.append(f"the reference has {len(macros)} macros, the netlist {len(macro_names)}")

    for error in errors[:20]:
        print(f"scan map: error: {error}")
    if errors:
        print(f"scan map: {len(errors)} errors")
        return 1

    with open(args.output, "w") as output:
        output.write(f"# written by scripts/scan_map.py from {args.netlist}\n")
        output.write("# chain position state flop\n")
        for chain, flops in enumerate(chains):
            for position, (name, invert) in enumerate(flops):
                output.write(f"{chain} {position} {'inverted' if invert else 'true'} {name}\n")
    if args.include:
        write_include(args.include, (args.netlist, args.reference), chains, parities, flop_names, macros)
    for chain, flops in enumerate(chains):
        inverted = sum(invert for _, invert in flops)
        print(f"scan map: chain {chain} {len(flops)} flops, {inverted} loaded inverted, "
              f"{'inverting' if parities[chain] else 'non-inverting'}")
    print(f"scan map: {len(flop_names)} flops on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
