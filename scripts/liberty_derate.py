#!/usr/bin/env python3
# ===========================================================================
# liberty_derate.py  Cell libraries with derated delay tables
# ===========================================================================

import argparse
import gzip
import os
import re
import sys

DELAY = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES = re.compile(r"^\s*values\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.readlines()


# The timing model writer leaves out every set_timing_derate, so the model
# session reads these copies instead: -max at the late derate and -min at the
# early one. Only cell_rise and cell_fall are scaled, which is what a cell
# delay derate does. Transitions and check tables stay as they are.
def scale(lines, factor):
    out = []
    in_delay = in_values = False
    count = 0
    for line in lines:
        if DELAY.match(line):
            in_delay = True
        elif in_delay and VALUES.match(line):
            in_values = True
            count += 1
        if in_values:
            head, quoted = (line.split("(", 1) if VALUES.match(line) else ("", line))
            quoted = re.sub(r'"([^"]*)"', lambda match: '"' + NUMBER.sub(
                lambda number: f"{float(number.group(0)) * factor:.7g}", match.group(1)) + '"', quoted)
            line = f"{head}({quoted}" if head else quoted
            if ")" in line.split('"')[-1]:
                in_values = in_delay = False
        out.append(line)
    return out, count


def main():
    parser = argparse.ArgumentParser(description="Copies of Liberty files with cell delays scaled by a derate.")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--memory-factor", type=float, required=True, help="derate of the memories (fake*)")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    tables = 0
    for path in options.libraries:
        if not os.path.isfile(path):
            fail(f"library not found: {path}")
        name = os.path.basename(path)
        factor = options.memory_factor if name.startswith("fake") else options.factor
        lines, count = scale(read_lines(path), factor)
        if not count:
            fail(f"{path}: no delay table found")
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(options.out, name), "w") as handle:
            handle.writelines(lines)
        tables += count
    print(f"{options.out}: {len(options.libraries)} libraries, {tables} delay tables derated")


if __name__ == "__main__":
    main()
