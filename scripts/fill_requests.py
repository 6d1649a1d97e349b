#!/usr/bin/env python3
"""Compare the fill requests that the smoke bench traced with a case's fill list."""

import argparse
import os
import re
import sys

FIELDS = (("level", 2), ("row", 10), ("col", 10), ("rows", 6), ("quads", 5), ("group", 6))
TRACE = re.compile(r"fill request level (\d+) row (\d+) col (\d+) rows (\d+) quads (\d+) group (\d+)")
BATCH_END = re.compile(r"case (\w+): (core reset after \d+ beats|\d+ beats, \d+ cycles, \d+ errors so far)")
WORD = re.compile(r"[0-9a-f]{10}")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def describe(request):
    return " ".join(f"{name} {value}" for (name, _), value in zip(FIELDS, request))


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unpack(word):
    fields = []
    for _, width in reversed(FIELDS):
        fields.append(word & ((1 << width) - 1))
        word >>= width
    return tuple(reversed(fields))


def read_fill_list(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("//"):
        fail(f"{path}: the generator line is missing")
    requests = []
    for number, line in enumerate(lines[1:], 2):
        if not WORD.fullmatch(line) or int(line, 16) >> 39:
            fail(f"{path}:{number}: unparsed line '{line}'")
        requests.append(unpack(int(line, 16)))
    return requests


# batches in log order, each with its requests and whether it ran to its end
def read_batches(path, name):
    batches = []
    requests = []
    for number, line in enumerate(read_lines(path), 1):
        if "fill request" in line:
            match = TRACE.fullmatch(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line}'")
            requests.append(tuple(int(value) for value in match.groups()))
        elif line.startswith("case "):
            match = BATCH_END.fullmatch(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line}'")
            if match.group(1) != name:
                fail(f"{path}:{number}: case {match.group(1)} where {name} was expected")
            batches.append((requests, not match.group(2).startswith("core reset")))
            requests = []
    if requests:
        fail(f"{path}: {len(requests)} requests after the end of the last batch")
    return batches


def compare(batches, expected):
    failures = 0
    for index, (seen, complete) in enumerate(batches, 1):
        for position, (got, want) in enumerate(zip(seen, expected), 1):
            if got != want:
                print(f"FAIL batch {index}: request {position} is {describe(got)}, expected {describe(want)}")
                failures += 1
                break
        if len(seen) != len(expected) and (complete or len(seen) > len(expected)):
            print(f"FAIL batch {index}: {len(seen)} requests, {len(expected)} expected")
            failures += 1
        ending = "complete" if complete else "ended by a core reset"
        print(f"batch {index} ({ending}): {len(seen)} requests, {len(expected)} in the list")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log of the smoke bench run with +trace")
    parser.add_argument("fill_list", help="NAME.fill.hex of the case that the bench ran")
    args = parser.parse_args()

    name = os.path.basename(args.fill_list)
    if not name.endswith(".fill.hex"):
        fail(f"{args.fill_list}: not a NAME.fill.hex file")
    name = name[:-len(".fill.hex")]

    expected = read_fill_list(args.fill_list)
    if not expected:
        fail(f"{args.fill_list}: no requests")
    batches = read_batches(args.log, name)
    if not any(complete for _, complete in batches):
        fail(f"{args.log}: no batch of case {name} ran to its end")
    total = sum(len(seen) for seen, _ in batches)
    if total == 0:
        fail(f"{args.log}: no fill requests traced")

    failures = compare(batches, expected)
    if failures:
        print(f"FILL FAIL {name}: {failures} differences in {len(batches)} batches")
        sys.exit(1)
    print(f"FILL PASS {name}: {len(batches)} batches, {total} requests")


if __name__ == "__main__":
    main()
