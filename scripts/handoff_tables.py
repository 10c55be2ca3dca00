#!/usr/bin/env python3
# ==========================================================================
# handoff_tables.py  Clock, slack and hold-cell tables of the hand-off
# ==========================================================================
"""Print the integration notes' tables of the levels of a release run.

Each --level takes NAME,CLOCKS_LOG,HOLDBUF_LOG,SIGNOFF_DIR: the output of
make check-clocks and make check-holdbuf, and sign-off's folder, whose
timing reports give the worst slack of each mode, corner and check.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_excerpt import worst_path  # noqa: E402

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "ctl_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "scan_clk")
CLASSES = (
    ("PHY inputs against the lane clock", "PHY inputs", 40.0),
    ("memory inputs", "memory inputs", 160.0),
    ("east outputs", "east outputs", 40.0),
    ("paths between core_clk and ctl_clk", "core to ctl paths", 40.0),
    ("scan shift", "scan shift", 200.0),
    ("other paths, against the reserve", "reserve", 60.0),
)


def read_clocks(path):
    found = {}
    row = re.compile(r"^(SS|TT|FF)\s+(\S+)\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s")
    with open(path) as text:
        for line in text:
            match = row.match(line)
            if match:
                corner, clock, _, latest, skew = match.groups()
                found[(clock, corner)] = (float(latest), float(skew))
    missing = [(c, k) for c in CLOCKS for k in CORNERS if (c, k) not in found]
    if missing:
        raise SystemExit("%s: no insertion for %s" % (path, ", ".join("%s at %s" % m for m in missing)))
    return found


def read_holdbuf(path):
    found = {}
    total = share = None
    with open(path) as text:
        for line in text:
            for label, _, _ in CLASSES:
                match = re.match(r"^%s\s+(\d+)\s+([\d.]+)\s" % re.escape(label), line)
                if match:
                    found[label] = (int(match.group(1)), float(match.group(2)))
            match = re.match(r"^total\s+(\d+)\s+([\d.]+)", line)
            if match:
                total = float(match.group(2))
            match = re.search(r"hold cells ([\d.]+)%", line)
            if match:
                share = float(match.group(1))
    if len(found) != len(CLASSES) or total is None or share is None:
        raise SystemExit("%s: hold-cell classes, total or share missing" % path)
    return found, total, share


def read_slack(folder):
    found = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = os.path.join(folder, "timing", mode, corner, check + ".rpt")
                if not os.path.exists(report):
                    raise SystemExit("missing report %s" % report)
                best = worst_path(report)
                if best is None:
                    raise SystemExit("no path in %s" % report)
                found[(mode, corner, check)] = best[0] * 1000.0
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--section", action="append", choices=("clocks", "slack", "hold"))
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        name, clocks, holdbuf, signoff = entry.split(",")
        levels.append((name, read_clocks(clocks), read_holdbuf(holdbuf), read_slack(signoff)))

    names = [name for name, _, _, _ in levels]
    tables = {}

    header = ["Level", "Clock", "Mode"] + ["%s (ps)" % corner for corner in CORNERS]
    rows = []
    for name, clocks, _, _ in levels:
        for clock in CLOCKS:
            mode = "shift" if clock == "scan_clk" else "func"
            rows.append([name, clock, mode] + ["%.1f / %.1f" % clocks[(clock, corner)] for corner in CORNERS])
    tables["clocks"] = table(header, rows)

    header = ["Mode", "Corner"] + ["%s %s (ps)" % (name, check) for name in names for check in ("setup", "hold")]
    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            row = [mode, corner]
            for _, _, _, slack in levels:
                row += ["%+.1f" % slack[(mode, corner, "setup")], "%+.1f" % slack[(mode, corner, "hold")]]
            rows.append(row)
    tables["slack"] = table(header, rows)

    header = ["Class", "Budget (um2)"] + ["%s (um2)" % name for name in names]
    rows = []
    for label, short, budget in CLASSES:
        rows.append([short, "%.0f" % budget] + ["%.2f" % hold[0][label][1] for _, _, hold, _ in levels])
    rows.append(["total", "8% of cells"] + ["%.2f (%.2f%%)" % (hold[1], hold[2]) for _, _, hold, _ in levels])
    tables["hold"] = table(header, rows)
    for _, _, (classes, total, share), _ in levels:
        over = [short for label, short, budget in CLASSES if classes[label][1] > budget]
        if over or share >= 8.0:
            print("note: over budget: %s" % ", ".join(over or ["total"]), file=sys.stderr)

    for section in args.section or ("clocks", "slack", "hold"):
        print(tables[section])
        print()


if __name__ == "__main__":
    main()
