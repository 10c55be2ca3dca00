#!/usr/bin/env python3
# ==========================================================================
# size_die.py  Die and core outline from a synthesized netlist
# ==========================================================================
"""Print DIE_AREA and CORE_AREA for 54% starting utilization.

Every flip-flop is counted as its SDFH scan cell, because the swap comes
after the floorplan. The core is snapped to whole rows and sites, and the
die is 1.3 times as tall as it is wide.
"""

import argparse
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN_X = 1.080
MARGIN_Y = 1.350
ASPECT = 1.3

LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x64.lef",
]


def read_sizes(lef_dir):
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                if words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def count_cells(netlist, sizes):
    counts = {}
    with open(netlist) as verilog:
        for line in verilog:
            words = line.split()
            if words and words[0] in sizes:
                counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--taps-um2", type=float, default=140.0)
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = read_sizes(lef_dir)
    counts = count_cells(args.netlist, sizes)

    # Cell, scan and memory area
    cells = sum(sizes[c] * n for c, n in counts.items() if not c.startswith("fake"))
    memories = sum(sizes[c] * n for c, n in counts.items() if c.startswith("fake"))
    scan = 0.0
    for cell, number in counts.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell)
        if match:
            twin = "SDFHx%s_ASAP7_75t_%s" % match.groups()
            scan += number * (sizes[twin] - sizes[cell])
    total = cells + scan + memories + args.taps_um2
    target = total / args.utilization

    # Snap to rows and sites with the die at 1.3 to 1
    best = None
    for rows in range(300, 900):
        height = rows * ROW_HEIGHT
        width = height / (ASPECT * 1.0)
        for sites in range(int(width / SITE_WIDTH) - 200, int(width / SITE_WIDTH) + 200):
            core_width = sites * SITE_WIDTH
            area = core_width * height
            if abs(area - target) / target > 0.002:
                continue
            die_width = core_width + 2 * MARGIN_X
            die_height = ASPECT * die_width
            top_margin = die_height - MARGIN_Y - height
            if not 1.3 < top_margin < 1.6:
                continue
            if best is None or abs(area - target) < abs(best[0] - target):
                best = (area, core_width, height, die_width, die_height)
    if best is None:
        raise SystemExit("no outline on the row and site grid fits")

    area, core_width, height, die_width, die_height = best
    print("cells %d  area %.1f um2  scan %.1f um2  memories %.1f um2"
          % (sum(counts.values()), cells, scan, memories))
    print("utilization %.2f%%" % (100.0 * total / area))
    print("DIE_AREA  = 0 0 %.3f %.3f" % (die_width, die_height))
    print("CORE_AREA = %.3f %.3f %.3f %.3f"
          % (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + height))


if __name__ == "__main__":
    main()
