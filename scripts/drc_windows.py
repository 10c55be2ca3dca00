#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py  Windows that sign-off's DRC runs drew, and their markers
# ==========================================================================
"""Tabulate the 10 um windows of the die that one or more sign-off DRC runs
checked, and the markers that each run reported, by rule and place.

Each argument is the output folder of a 'signoff run ... --only drc' (or of
a whole run), which holds drc/window*.gds and drc/violations.txt. A window
is placed in the die's grid at the square, next to the median centre of its
short shapes, that the most of its shapes touch within 0.6 um, as the cut
writes every shape that touches the window whole. The die outline
comes from --def. Rules that sign-off does not judge (its stock list, read
from the run's report) are counted but not listed.

    drc_windows.py --def FINAL.def RUN_FOLDER [RUN_FOLDER ...]

Exits 1 if a folder lacks its windows, its markers or its report, or if a
window cannot be placed, so that a draw is never counted unread.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
SHORT_UM = 5.0
MARGIN_UM = 0.6


def die_outline(def_file):
    units, die = None, None
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:] if len(numbers) == 4 else [
                    min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
            if units and die:
                return [v / units for v in die]
    sys.exit(f"FAIL: no UNITS or DIEAREA in {def_file}")


def place_window(gds, grid):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boxes, xs, ys = [], [], []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
            if box.width() < SHORT_UM and box.height() < SHORT_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        sys.exit(f"FAIL: {gds} holds no short shape to place it by")
    xs.sort()
    ys.sort()
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    left, bottom, width, height, columns, lines = grid
    step_x, step_y = width / columns, height / lines
    column = min(columns - 1, max(0, int((x - left) / step_x)))
    line = min(lines - 1, max(0, int((y - bottom) / step_y)))

    # The cut holds every shape that touches the window and its margin, so
    # the window is the square near the median that the most shapes touch.
    # The median alone drifts a column west over the queue memory, where
    # the window's own short shapes are few.
    boxes = np.array(boxes)
    counts = {}
    for near_column in range(max(0, column - 1), min(columns, column + 2)):
        for near_line in range(max(0, line - 1), min(lines, line + 2)):
            x0 = left + near_column * step_x - MARGIN_UM
            y0 = bottom + near_line * step_y - MARGIN_UM
            x1, y1 = x0 + step_x + 2 * MARGIN_UM, y0 + step_y + 2 * MARGIN_UM
            touching = (boxes[:, 0] <= x1) & (boxes[:, 2] >= x0) & (boxes[:, 1] <= y1) & (boxes[:, 3] >= y0)
            counts[(near_column, near_line)] = int(touching.sum())
    best = max(counts.values())
    places = [place for place, count in counts.items() if count == best]
    if len(places) != 1:
        sys.exit(f"FAIL: {gds} is touched equally by squares {places}")
    return places[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    left, bottom, right, top = die_outline(args.def_file)
    columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    grid = (left, bottom, right - left, top - bottom, columns, lines)
    total = columns * lines
    seen = set()
    judged_markers = 0
    for run in args.runs:
        drc = os.path.join(run, "drc")
        report = os.path.join(run, "report.json")
        windows = sorted(glob.glob(os.path.join(drc, "window*.gds")))
        violations = os.path.join(drc, "violations.txt")
        if not windows or not os.path.exists(violations) or not os.path.exists(report):
            sys.exit(f"FAIL: {run} lacks its windows, violations.txt or report.json")
        with open(report) as text:
            checks = json.load(text)["checks"]
        if "drc" not in checks:
            sys.exit(f"FAIL: {report} has no drc check")
        failed = sorted(item["name"][5:] for item in checks["drc"]["items"]
                        if item["name"].startswith("rule/") and item["status"] == "fail")
        places = {place_window(gds, grid) for gds in windows}
        if len(places) != len(windows):
            sys.exit(f"FAIL: {run}: {len(windows)} windows fell on {len(places)} places of the grid")
        new = places - seen
        seen |= places
        markers = {}
        with open(violations) as text:
            for line in text:
                rule, *box = line.split()
                markers.setdefault(rule, []).append(box)
        judged = {rule: markers.get(rule, []) for rule in failed}
        judged_markers += sum(len(boxes) for boxes in judged.values())
        stock = sum(len(boxes) for rule, boxes in markers.items() if rule not in judged)
        print(f"{os.path.basename(os.path.normpath(run))}: drc {checks['drc']['status']}, "
              f"{len(places)} windows, {len(new)} not drawn before, union {len(seen)} of {total} "
              f"({100.0 * len(seen) / total:.1f}%); {stock} markers of rules not judged")
        for rule, boxes in judged.items():
            for box in boxes:
                x = (float(box[0]) + float(box[2])) / 2
                y = (float(box[1]) + float(box[3])) / 2
                print(f"    {rule} at ({x:.2f}, {y:.2f})")
        print("    windows (column, line): " + " ".join(f"{c},{l}" for c, l in sorted(places)))
    print(f"union: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%), "
          f"{judged_markers} markers of judged rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
