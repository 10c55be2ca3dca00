#!/usr/bin/env python3
# ===========================================================================
# liberty_model_pair.py  Late and early timing models of one corner
# ===========================================================================

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{')
TIMING = re.compile(r"^\s*timing\(\) \{")
KIND = re.compile(r"timing_type : (\w+);")
RELATED = re.compile(r'related_pin : "([^"]+)";')
OUTPUT_KINDS = ("rising_edge", "falling_edge")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Text outside the timing groups, and each group with its pin, clock and kind
def split(path):
    lines = open(path).read().splitlines(keepends=True)
    parts = []
    pin = None
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if match:
            pin = match.group(1)
        if not TIMING.match(lines[index]):
            parts.append(lines[index])
            index += 1
            continue
        depth, end = 0, index
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
        text = "".join(lines[index:end + 1])
        kind = KIND.search(text)
        related = RELATED.search(text)
        parts.append((pin, related.group(1) if related else "", kind.group(1) if kind else "", text))
        index = end + 1
    return parts


def keys(parts):
    return [part[:3] if isinstance(part, tuple) else None for part in parts]


def outline(lef):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.M)
    if not match:
        fail(f"{lef}: no SIZE")
    return float(match.group(1)) * float(match.group(2))


def finish(parts, name, area, path):
    text = "".join(part[3] if isinstance(part, tuple) else part for part in parts)
    text, count = re.subn(r"^library \([^)]*\)", f"library ({name})", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no library group for {path}")

    # The writer gives the area of the cells inside, without a semicolon. The
    # model carries the outline, which is what the block takes in the chip.
    text, count = re.subn(r'(cell \("pasubio_rx"\) \{\s*area : )[0-9.]+ *;?', rf"\g<1>{area:.3f};", text, count=1)
    if count != 1:
        fail(f"no pasubio_rx cell with an area for {path}")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Late and early timing models from two writer sessions.")
    parser.add_argument("--derated", required=True, help="model written with late and early libraries")
    parser.add_argument("--early-paths", required=True, help="model written with the early libraries alone")
    parser.add_argument("--lef", required=True, help="abstract that gives the outline")
    parser.add_argument("--name", required=True, help="library name of the late model")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    options = parser.parse_args()

    derated = split(options.derated)
    early_paths = split(options.early_paths)
    arcs = sorted(key for key in keys(derated) if key)
    if arcs != sorted(key for key in keys(early_paths) if key):
        fail(f"{options.derated} and {options.early_paths} differ in their pins or arcs")
    if len(set(arcs)) != len(arcs):
        fail(f"{options.derated}: two arcs of one kind between the same pins")
    area = outline(options.lef)

    # Setup and hold arcs come from the first session, whose longest paths
    # take the late libraries and shortest paths the early ones, as sign-off
    # times each check. The writer gives each output the longest path from
    # its clock, so the early clock-to-output arcs come from the session that
    # read the early libraries alone.
    # The writer lists the arcs in no fixed order, so they are paired by pin,
    # clock and kind.
    found = {part[:3]: part for part in early_paths if isinstance(part, tuple)}
    early = [part if not isinstance(part, tuple) or part[2] not in OUTPUT_KINDS else found[part[:3]]
             for part in derated]
    swapped = sum(1 for part in derated if isinstance(part, tuple) and part[2] in OUTPUT_KINDS)
    if not swapped:
        fail(f"{options.derated}: no clock-to-output arc")

    finish(derated, options.name, area, options.late)
    finish(early, f"{options.name}_early", area, options.early)
    print(f"{options.late} and {options.early}: {len(arcs)} arcs, "
          f"{swapped} clock-to-output arcs early in the second, area {area:.3f} um2")


if __name__ == "__main__":
    main()
