#!/usr/bin/env python3
"""Classify the hold buffers of a layout by the hold paths that they serve.

Reads the tables of scripts/hold_paths.tcl (paths_MODE_CORNER.tsv, one row a
hold buffer: the worst hold path through it in that mode and corner) and the
hold-buffer names of each stage's database (scripts/hold_names.tcl), all in
one folder, and writes:

  buffers.tsv   one row a buffer: its binding mode and corner, path and class
  classes.rpt   the classes with their counts and median figures, the stage
                that inserted the buffers, and, for the macro input class, how
                many buffers an earlier macro clock would leave unneeded

The binding mode and corner of a buffer are those where its path has the least
slack without the buffers' own delay (slack less hold_delay, the delay from the
pin ahead of each run of hold buffers to the pin after it, wire included).

Classes, from the endpoint and the startpoint of the binding path:
  macro input    endpoint on a macro (by macro group and pin kind)
  scan link      endpoint SI of a scan flop, launched by a flop (by where the
                 two clock paths part: same leaf, leaves of one parent, higher)
  scan port      endpoint SI, launched at a scan input port
  clock-gate     endpoint ENA of a clock gate
  port           launched at an input port, or ending at an output port
  clock crossing launched and captured by flops whose clock paths share no
                 point (the two clocks), by the capturing unit
  functional     endpoint D of a flop launched by a flop (by the capturing
                 unit and where the clock paths part)

Usage: hold_classes.py FOLDER MARGIN
MARGIN is the flow's hold margin in ps. The script stops with an error on a
missing table, a buffer missing from a table, a row it cannot parse, or a
buffer that no stage's database holds. A buffer with no hold path in either
mode (one that only the flow's timing with scan_en free sees) is counted as
'untimed in both modes'.
"""

import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

SESSIONS = [("func", "fast"), ("func", "slow"), ("shift", "fast"), ("shift", "slow")]
STAGES = [("5_cts", "clock tree"), ("6_route", "global route"), ("7_eco", "routed ECO")]
NUMBERS = ["slack", "arrival", "required", "margin", "crpr", "hold_delay"]
CLOCKS = ["launch_clock", "capture_clock", "common_early", "common_late"]
PIN_KINDS = {"addr_in": "address", "wd_in": "write data", "ce_in": "chip enable", "we_in": "write enable"}
ADVANCES = [0, 10, 20, 30, 40, 50, 60, 70, 80]


def fail(message):
    sys.exit(f"hold_classes: {message}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, encoding="ascii") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    table = {}
    for row in rows:
        if None in row or any(value is None for value in row.values()):
            fail(f"{path}: cannot parse the row of {row.get('buffer')}")
        if row["endpoint"] == "-":
            table[row["buffer"]] = None
            continue
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            for key in CLOCKS:
                row[key] = None if row[key] == "-" else float(row[key])
            row["part_level"] = None if row["part_level"] == "-" else int(row["part_level"])
            row["hold_cells"] = int(row["hold_cells"])
        except ValueError:
            fail(f"{path}: cannot parse the row of {row['buffer']}")
        row["without"] = row["slack"] - row["hold_delay"]
        table[row["buffer"]] = row
    return table


def unit_of(name):
    """The top-level unit of a flat instance or pin name; 'top' for the
    registers of the top module itself."""
    inst = name.rsplit("/", 1)[0]
    return inst.split(".")[0] if "." in inst else "top"


def part_name(level):
    if level is None:
        return "no common clock"
    if level == 1:
        return "same leaf"
    if level == 2:
        return "leaves of one parent"
    return "parting higher"


def classify(row):
    end = row["endpoint"]
    start = row["startpoint"]
    pin = end.rsplit("/", 1)[-1] if "/" in end else ""
    inst = end.rsplit("/", 1)[0] if "/" in end else ""
    base = re.sub(r"\[.*", "", pin)
    if base in PIN_KINDS:
        group = "bank" if "gen_bank" in inst else unit_of(inst)
        return f"macro input, {group}, {PIN_KINDS[base]}"
    if pin == "SI":
        if "/" not in start:
            return "scan port"
        return f"scan link, {part_name(row['part_level'])}"
    if pin == "ENA":
        return "clock-gate enable"
    if "/" not in start or "/" not in end:
        return "port"
    if row["part_level"] is None:
        return f"clock crossing, into {unit_of(end)}"
    return f"functional, {unit_of(end)}, {part_name(row['part_level'])}"


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "-"


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_classes.py FOLDER MARGIN")
    folder = sys.argv[1]
    margin = float(sys.argv[2])
    tables = {session: read_table(os.path.join(folder, f"paths_{session[0]}_{session[1]}.tsv"))
              for session in SESSIONS}
    names = set(tables[SESSIONS[0]])
    for session, table in tables.items():
        if set(table) != names:
            fail(f"the {session[0]} {session[1]} table lists other buffers")
    stage_of = {}
    for stage, label in STAGES:
        path = os.path.join(folder, f"names_{stage}.txt")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path, encoding="ascii") as handle:
            for name in handle.read().split():
                stage_of.setdefault(name, label)
    buffers = []
    for name in sorted(names, key=lambda text: int(text[4:])):
        candidates = [(table[name]["without"], session, table[name])
                      for session, table in tables.items() if table[name] is not None]
        if name not in stage_of:
            fail(f"{name} is in no stage's database")
        if not candidates:
            # timed only with scan_en free, as the flow times the layout
            fanout = {tables[session][name] is None for session in SESSIONS}
            row = {"buffer": name, "master": "-", "class": "untimed in both modes", "stage": stage_of[name],
                   "mode": "-", "corner": "-", "endpoint": "-", "startpoint": "-", "slack": None,
                   "hold_delay": None, "without": None, "required": None, "margin": None, "crpr": None,
                   "launch_clock": None, "capture_clock": None, "common_point": "-", "part_level": None,
                   "common_early": None, "common_late": None, "hold_cells": 0, "fanout": "-"}
            buffers.append(row)
            continue
        without, session, row = min(candidates, key=lambda item: item[0])
        row = dict(row)
        row["mode"], row["corner"] = session
        row["stage"] = stage_of[name]
        row["class"] = classify(row)
        buffers.append(row)

    with open(os.path.join(folder, "buffers.tsv"), "w", encoding="ascii", newline="") as handle:
        fields = ["buffer", "master", "class", "stage", "mode", "corner", "endpoint", "startpoint", "slack",
                  "hold_delay", "without", "required", "margin", "crpr", "launch_clock", "capture_clock",
                  "common_point", "part_level", "common_early", "common_late", "hold_cells", "fanout"]
        writer = csv.DictWriter(handle, fields, delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        for row in buffers:
            writer.writerow(row)

    by_class = defaultdict(list)
    for row in buffers:
        by_class[row["class"]].append(row)
    lines = [f"hold buffers {len(buffers)}, hold margin {margin:g} ps",
             "", "by stage: " + ", ".join(f"{label} {count}" for label, count in
                                        Counter(row["stage"] for row in buffers).most_common()),
             "by binding mode and corner: " + ", ".join(f"{mode} {corner} {count}" for (mode, corner), count in
                                                       Counter((row["mode"], row["corner"]) for row in buffers).most_common()),
             "",
             "Figures are medians over the class's buffers, in ps, at each buffer's binding mode and corner:",
             "launch and capture clock arrival (early launch, late capture), their unshared parts from the",
             "point where the two clock paths part, the hold requirement (required time less the launch",
             "arrival), the slack with the buffers, the delay of the buffers' runs and the slack without them.",
             ""]
    header = ["class", "buffers", "endpoints", "binding", "stage", "launch", "capture", "unshared l/c",
              "hold req", "lib hold", "slack", "buffer delay", "without"]
    rows = []
    for name, members in sorted(by_class.items(), key=lambda item: -len(item[1])):
        endpoints = {row["endpoint"] for row in members}
        binding = Counter(f"{row['mode']} {row['corner']}" for row in members).most_common(1)[0][0]
        if name == "untimed in both modes":
            rows.append([name, str(len(members)), "-", "-", ", ".join(
                f"{label} {count}" for label, count in Counter(row["stage"] for row in members).most_common())]
                        + ["-"] * 8)
            continue
        stage = ", ".join(f"{label} {count}" for label, count in Counter(row["stage"] for row in members).most_common())
        launch_unshared = [row["launch_clock"] - row["common_early"] for row in members
                           if row["launch_clock"] is not None and row["common_early"] is not None]
        capture_unshared = [row["capture_clock"] - row["common_late"] for row in members
                            if row["capture_clock"] is not None and row["common_late"] is not None]
        requirement = [row["required"] - (row["launch_clock"] or 0.0) for row in members]
        rows.append([name, str(len(members)), str(len(endpoints)), binding, stage,
                     median([row["launch_clock"] for row in members]),
                     median([row["capture_clock"] for row in members]),
                     f"{median(launch_unshared)}/{median(capture_unshared)}",
                     median(requirement), median([row["margin"] for row in members]),
                     median([row["slack"] for row in members]), median([row["hold_delay"] for row in members]),
                     median([row["without"] for row in members])])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # macro inputs: buffers whose endpoint would meet the margin with the
    # macro clock earlier by A ps, counted per endpoint (all of an endpoint's
    # buffers go together), for each A
    lines += ["", "macro inputs: buffers no longer needed with the macro clock earlier by A ps",
              "(an endpoint's buffers go when its slack without them plus A reaches the margin)"]
    macro = [row for row in buffers if row["class"].startswith("macro input")]
    worst = {}
    count = Counter()
    for row in macro:
        worst[row["endpoint"]] = min(worst.get(row["endpoint"], 1e9), row["without"])
        count[row["endpoint"]] += 1
    for advance in ADVANCES:
        freed = sum(count[end] for end, value in worst.items() if value + advance >= margin)
        lines.append(f"  A = {advance:2d} ps: {freed} of {len(macro)}")
    with open(os.path.join(folder, "classes.rpt"), "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
