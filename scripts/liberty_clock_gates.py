#!/usr/bin/env python3
# ===========================================================================
# liberty_clock_gates.py  Kit SEQ Liberty with unconditional clock-gate arcs
# ===========================================================================

import argparse
import gzip
import os
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
GROUP = re.compile(r"^\s*(timing|internal_power)\s*\(")
CONDITION = re.compile(r"^\s*when\s*:\s*\"\(ENA\) \+ \(!ENA \* SE\)\";")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.readlines()


# The clock gates' enabled CLK to GCLK arc carries the condition "ENA or SE". Under
# case analysis the timer evaluates it and, with an input held, can drop the
# arc, which leaves every register behind the gate unclocked. The condition
# is removed from that arc only, as the sign-off's own copy of these files
# does, so that the views are timed through the gates exactly as sign-off is.
def patch(lines):
    cell = pin = group = None
    removed = []
    out = []
    for line in lines:
        match = CELL.match(line)
        if match:
            cell, pin, group = match.group(1), None, None
        match = PIN.match(line)
        if match:
            pin, group = match.group(1), None
        match = GROUP.match(line)
        if match:
            group = match.group(1)
        timed = cell and cell.startswith("ICG") and pin == "GCLK" and group == "timing"
        if timed and CONDITION.match(line):
            removed.append(cell)
            out.append(line[: len(line) - len(line.lstrip())] + "\n")
            continue
        out.append(line)
    return out, removed


def main():
    parser = argparse.ArgumentParser(description="Copies of SEQ Liberty files with unconditional clock-gate arcs.")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    for path in options.libraries:
        if not os.path.isfile(path):
            fail(f"library not found: {path}")
        lines, removed = patch(read_lines(path))
        gates = sorted(set(removed))
        if not gates or len(removed) != len(gates):
            fail(f"{path}: expected one conditional GCLK arc per clock gate, found {len(removed)} in {len(gates)} cells")
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(options.out, name)
        with open(target, "w") as handle:
            handle.writelines(lines)
        print(f"{target}: condition removed from {len(gates)} clock gates")


if __name__ == "__main__":
    main()
