#!/usr/bin/env python3
# ============================================================================
# views_sdc_drop.py  Copies of hand-off SDCs with one line removed
# ============================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--case", required=True)
parser.add_argument("--sdc-dir", required=True)
parser.add_argument("--name", required=True, help="level, the stem of the SDC file names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

fields = {}
for line in open(args.case):
    if line.startswith("#") or ":" not in line:
        continue
    key, value = line.split(":", 1)
    fields[key.strip()] = value.strip()
for key in ("mode", "corners", "drop"):
    if key not in fields:
        sys.exit(f"FAIL: {args.case} gives no '{key}:'")

os.makedirs(args.out, exist_ok=True)
for corner in fields["corners"].split():
    name = f"{args.name}_{fields['mode']}_{corner}.sdc"
    lines = open(os.path.join(args.sdc_dir, name)).read().split("\n")
    found = [number for number, line in enumerate(lines) if line.strip() == fields["drop"]]
    if len(found) != 1:
        sys.exit(f"FAIL: the line to drop is found {len(found)} times in {name}, not once")
    del lines[found[0]]
    with open(os.path.join(args.out, name), "w") as handle:
        handle.write("\n".join(lines))
    print(f"{name}: line {found[0] + 1} dropped: {fields['drop']}")
