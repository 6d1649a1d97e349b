#!/usr/bin/env python3
"""Splits the worst path of each class in a report of scripts/path_classes.tcl
into its parts: launch and capture clock latency, cell and wire delay of the
data path with the late derate's share, uncertainty, reconvergence credit,
setup time and slack.

    path_summary.py CLASSES.rpt [DERATE]

DERATE is the late derate of the data path (1.05 by default); its share is
the part of the data path delay that the derate added. The table goes to
standard output. A report without the expected sections stops the script
with an error, so that a change in the timer's report format is not read as
a zero.
"""
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
PIN = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def fail(message):
    sys.exit(f"path_summary: {message}")


def parse_path(name, lines):
    start = end = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
    if start is None or end is None:
        fail(f"{name}: no start or end point")
    try:
        arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    except StopIteration:
        fail(f"{name}: no data arrival time")
    launch = lines[:arrival_at]
    required = lines[arrival_at + 1:]

    period = None
    launch_latency = 0.0
    external = 0.0
    data_start = None
    for i, line in enumerate(launch):
        if "input external delay" in line:
            external = float(line.split()[0])
            data_start = i + 1
            break
        match = PIN.match(line)
        if match and match.group(6).startswith(f"{start}/"):
            launch_latency = float(match.group(5))
            data_start = i + 1
            break
    if data_start is None:
        fail(f"{name}: launch clock pin of {start} not found")
    cells = wires = 0.0
    cell_count = 0
    for line in launch[data_start:]:
        match = PIN.match(line)
        if not match:
            continue
        delay = float(match.group(4))
        if match.group(1) is not None:
            cells += delay
            cell_count += 1
        else:
            wires += delay

    capture_latency = None
    figures = {}
    for line in required:
        if period is None and re.search(r"clock (core_clk|axi_clk) \(rise edge\)", line):
            period = float(line.split()[0])
        match = PIN.match(line)
        if match and match.group(6).startswith(f"{end}/") and period is not None and capture_latency is None:
            capture_latency = float(match.group(5)) - period
        for label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                      "output external delay"):
            if line.strip().endswith(label):
                figures[label] = float(line.split()[0])
        if line.strip().endswith("slack (VIOLATED)") or line.strip().endswith("slack (MET)"):
            figures["slack"] = float(line.split()[0])
    if period is None or "slack" not in figures:
        fail(f"{name}: no capture clock edge or slack")
    if capture_latency is None and "output external delay" not in figures:
        fail(f"{name}: capture clock pin of {end} not found")
    return {
        "class": name, "start": start, "end": end,
        "launch": launch_latency, "external": external,
        "capture": capture_latency, "cells": cells, "cell_count": cell_count, "wires": wires,
        "uncertainty": figures.get("clock uncertainty", 0.0),
        "crpr": figures.get("clock reconvergence pessimism", 0.0),
        "setup": figures.get("library setup time", 0.0),
        "output": figures.get("output external delay"),
        "slack": figures["slack"],
    }


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: path_summary.py CLASSES.rpt [DERATE]")
    derate = float(sys.argv[2]) if len(sys.argv) == 3 else 1.05
    text = open(sys.argv[1]).read().splitlines()
    sections = []
    for line in text:
        if line.startswith("## C"):
            sections.append([line.split(":")[0][3:], []])
        elif sections:
            sections[-1][1].append(line)
    if not sections:
        fail("no class sections")
    print(f"{'class':6} {'launch':>7} {'capture':>7} {'cells':>5} {'cell ps':>8} {'wire ps':>8} "
          f"{'derate':>7} {'unc':>5} {'crpr':>6} {'setup':>6} {'slack':>7}")
    for name, lines in sections:
        path = parse_path(name, lines)
        launch = f"{path['launch']:.1f}" if not path["external"] else f"in {path['external']:.0f}"
        capture = "out" if path["capture"] is None else f"{path['capture']:.1f}"
        share = (path["cells"] + path["wires"]) * (1 - 1 / derate)
        print(f"{name:6} {launch:>7} {capture:>7} {path['cell_count']:5d} {path['cells']:8.1f} "
              f"{path['wires']:8.1f} {share:7.1f} {path['uncertainty']:5.1f} {path['crpr']:6.1f} "
              f"{path['setup']:6.1f} {path['slack']:7.1f}")


if __name__ == "__main__":
    main()
