#!/usr/bin/env python3
"""Count the hold buffers of a layout from its DEF.

A hold buffer is a component that the timing repair inserted against a hold
miss: its instance name is 'hold' followed by digits, the name the repair gives
each cell it adds for hold, and its master is a buffer (BUF*). Placed cells are
all components but the macros (masters not in the standard-cell library, that
is without the _ASAP7_75t_ suffix), fillers, decaps and tap cells.

Usage: hold_count.py DEF REPORT

The report holds one line 'hold buffers N of M placed cells (P%)' and a count by
master. The script stops with an error, and writes no report, on a file that is
not a DEF with a COMPONENTS section whose count matches the components read, on
a component line that it cannot parse, or on a hold-named component that is not
a buffer.
"""

import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
HOLD = re.compile(r"^hold[0-9]+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    sys.exit(f"hold_count: {message}")


def read_components(path):
    try:
        with open(path, encoding="ascii") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not any(line.startswith("DESIGN ") for line in lines):
        fail(f"{path} has no DESIGN statement")
    start = [i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")]
    end = [i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        fail(f"{path} has no single COMPONENTS section")
    header = re.match(r"^COMPONENTS\s+(\d+)\s*;", lines[start[0]])
    if not header:
        fail(f"cannot parse '{lines[start[0]]}'")
    components = []
    for line in lines[start[0] + 1:end[0]]:
        if line.lstrip().startswith("-"):
            match = COMPONENT.match(line)
            if not match:
                fail(f"cannot parse component line '{line}'")
            components.append((match.group(1), match.group(2)))
    if len(components) != int(header.group(1)):
        fail(f"COMPONENTS says {header.group(1)}, {len(components)} read")
    return components


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_count.py DEF REPORT")
    components = read_components(sys.argv[1])
    placed = 0
    holds = Counter()
    for name, master in components:
        if not CELL.search(master) or PHYSICAL.match(master):
            continue
        placed += 1
        if HOLD.match(name):
            if not master.startswith("BUF"):
                fail(f"{name} is a {master}, not a buffer")
            holds[master] += 1
    if placed == 0:
        fail(f"{sys.argv[1]} has no placed standard cells")
    total = sum(holds.values())
    lines = [f"hold buffers {total} of {placed} placed cells ({100.0 * total / placed:.2f}%)"]
    lines += [f"  {master} {count}" for master, count in sorted(holds.items())]
    with open(sys.argv[2], "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
