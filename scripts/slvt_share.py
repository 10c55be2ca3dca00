#!/usr/bin/env python3
# ===========================================================================
# slvt_share.py  Share of SLVT cells in the final layout
# ===========================================================================

import argparse
import re
from collections import Counter

from layout_db import Layout, Library, fail

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description="SLVT cells against their limit.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="percent of cells")
    options = parser.parse_args()

    library = Library(options.lef)
    layout = Layout(options.layout)

    # Logic cells by threshold flavour; taps, fill and decap hold no logic
    counts = Counter()
    for master in layout.components.values():
        if library.is_block(master) or library.is_physical(master):
            continue
        match = SUFFIX.search(master)
        if not match or match.group(1) not in FLAVOURS:
            fail(f"no threshold flavour in master {master}")
        counts[FLAVOURS[match.group(1)]] += 1
    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells in {options.layout}")

    # Report
    print(f"{'flavour':<8}{'cells':>8}{'percent':>9}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:<8}{counts[flavour]:>8}{100.0 * counts[flavour] / cells:>9.2f}")
    print(f"{'total':<8}{cells:>8}")
    share = 100.0 * counts["SLVT"] / cells
    print(f"FIGURE slvt_pct {share:.2f}")

    # Check
    if share > options.limit:
        fail(f"{counts['SLVT']} of {cells} cells are SLVT, {share:.2f}%, over {options.limit:.0f}%")
    print(f"PASS: SLVT {share:.2f}% of cells, within {options.limit:.0f}%")


if __name__ == "__main__":
    main()
