#!/usr/bin/env python3
# ===========================================================================
# utilization.py  Core utilization at the start and end of placement
# ===========================================================================

import argparse
import re

from layout_db import Layout, Library, fail

SCAN_CELL = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")


def utilization(layout, library):
    left, bottom, right, top = layout.core_box(library)
    core = (right - left) * (top - bottom)
    cells = taps = memories = 0.0
    for master in layout.components.values():
        area = library.area(master)
        if library.is_block(master):
            memories += area
        elif library.is_tap(master):
            taps += area
        elif not library.is_physical(master):
            cells += area
    return core, cells, taps, memories


def main():
    parser = argparse.ArgumentParser(description="Core utilization before and after placement.")
    parser.add_argument("--start", required=True, help="DEF at the start of placement, scan cells in")
    parser.add_argument("--end", required=True, help="DEF at the end of placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=54.0, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    options = parser.parse_args()

    library = Library(options.lef)
    start = Layout(options.start)
    end = Layout(options.end)

    # The outline is sized with every flip-flop counted as its scan cell.
    plain = sum(1 for master in start.components.values() if PLAIN_FLOP.match(master))
    scan = sum(1 for master in start.components.values() if SCAN_CELL.match(master))
    if plain or not scan:
        fail(f"{options.start} holds {plain} plain flip-flops and {scan} scan cells; "
             "the start of placement must have every flip-flop as its scan cell")

    # Report
    results = {}
    print(f"{'stage':<8}{'core um2':>12}{'cells um2':>12}{'taps um2':>10}{'memories um2':>14}{'percent':>9}")
    for stage, layout in (("start", start), ("end", end)):
        core, cells, taps, memories = utilization(layout, library)
        percent = 100.0 * (cells + taps + memories) / core
        results[stage] = percent
        print(f"{stage:<8}{core:>12.1f}{cells:>12.1f}{taps:>10.1f}{memories:>14.1f}{percent:>9.2f}")
    print(f"FIGURE utilization_start_pct {results['start']:.2f}")
    print(f"FIGURE utilization_end_pct {results['end']:.2f}")

    # Check
    miss = results["start"] - options.target
    if abs(miss) > options.tolerance:
        fail(f"starting utilization {results['start']:.2f}% is {miss:+.2f} points from "
             f"{options.target:.0f}%, beyond {options.tolerance:.1f}")
    print(f"PASS: starting utilization {results['start']:.2f}% within {options.tolerance:.1f} "
          f"points of {options.target:.0f}%")


if __name__ == "__main__":
    main()
