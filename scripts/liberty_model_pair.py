#!/usr/bin/env python3
# ===========================================================================
# liberty_model_pair.py  Late and early timing models of one corner
# ===========================================================================

import argparse
import re
import sys

TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
KIND = re.compile(r"timing_type\s*:\s*(\w+)\s*;")
DELAY = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
OUTPUT_KINDS = ("rising_edge", "falling_edge")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def scale_values(text, factor):
    return re.sub(r'"([^"]*)"', lambda match: '"' + NUMBER.sub(
        lambda number: f"{float(number.group(0)) * factor:.2f}".rstrip("0").rstrip("."), match.group(1)) + '"',
        text)


# Scales the cell_rise and cell_fall tables of one timing group
def scale_group(lines, factor):
    out = []
    in_delay = False
    for line in lines:
        if DELAY.match(line):
            in_delay = True
        if in_delay and "values" in line or in_delay and line.lstrip().startswith('"'):
            line = scale_values(line, factor)
        if in_delay and line.rstrip().endswith(");"):
            in_delay = False
        out.append(line)
    return out


def derive(lines, output_factor, late, early):
    out = []
    counts = {"output": 0, "max_tree": 0, "min_tree": 0}
    index = 0
    while index < len(lines):
        if not TIMING.match(lines[index]):
            out.append(lines[index])
            index += 1
            continue
        depth, end = 0, index
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
        group = lines[index:end + 1]
        kind = KIND.search("".join(group))
        kind = kind.group(1) if kind else ""
        if kind in OUTPUT_KINDS:
            group = scale_group(group, output_factor)
            counts["output"] += 1
        elif kind == "max_clock_tree_path":
            group = scale_group(group, late)
            counts["max_tree"] += 1
        elif kind == "min_clock_tree_path":
            group = scale_group(group, early)
            counts["min_tree"] += 1
        out += group
        index = end + 1
    return out, counts


def main():
    parser = argparse.ArgumentParser(description="Late and early timing models from one model written with derates.")
    parser.add_argument("--model", required=True, help="model whose setup and hold arcs carry the derates")
    parser.add_argument("--late", required=True, help="late model, for max analysis")
    parser.add_argument("--early", required=True, help="early model, for min analysis")
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    options = parser.parse_args()

    lines = open(options.model).read().splitlines(keepends=True)
    name = re.search(r"^library\s*\(\s*\"?([\w]+)\"?\s*\)", "".join(lines), re.M)
    if not name:
        fail(f"{options.model}: no library group")

    # The writer puts the derates into the setup and hold arcs, where data
    # and clock are derated apart, but writes clock-to-output arcs and clock
    # tree paths without them. Those are derated here, late in the late model
    # and early in the early one, so that the chip sets no derate on the block.
    for path, factor, suffix in ((options.late, options.late_derate, ""),
                                 (options.early, options.early_derate, "_early")):
        out, counts = derive(lines, factor, options.late_derate, options.early_derate)
        if not counts["output"] or not counts["max_tree"] or not counts["min_tree"]:
            fail(f"{options.model}: missing clock-to-output or clock tree path arcs ({counts})")
        text = "".join(out)
        text, replaced = re.subn(r"^library\s*\([^)]*\)", f"library ({name.group(1)}{suffix})", text, count=1, flags=re.M)
        if replaced != 1:
            fail(f"{options.model}: library group not renamed")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{path}: {counts['output']} clock-to-output arcs at {factor}, "
              f"{counts['max_tree']} max and {counts['min_tree']} min clock tree paths at "
              f"{options.late_derate} and {options.early_derate}")


if __name__ == "__main__":
    main()
