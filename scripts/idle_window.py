#!/usr/bin/env python3
# ===========================================================================
# idle_window.py  Idle windows of a bench dump, and a cut
# ===========================================================================

"""Idle is the time in which every lane clock is stopped, no reset is
asserted and core_clk and ctl_clk run. A lane clock counts as stopped from
one lane period after its last rising edge. A window runs from the first to
the last rising edge of core_clk inside such a time, and its length is the
number of core cycles between them.

The dump is read line by line, twice at most, so that a netlist dump of
several GB never has to fit in memory. The cut holds the variables of the
design's scope and of the scopes one level below it, which are the cells'
pins in a flat netlist, valued as they stand at the window's first edge,
with every change up to its last edge and times counted from that edge.
"""

import argparse
import sys

LANE_CLOCKS = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
RESETS      = ["core_rst_n", "ctl_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
RUNNING     = ["core_clk", "ctl_clk"]
UNITS_PS    = {b"fs": 1e-3, b"ps": 1.0, b"ns": 1e3, b"us": 1e6}
SCALARS     = b"01xzXZ"
VECTORS     = b"bBrR"
# A clock whose edges are further apart than this many periods has stopped.
GAP_PERIODS = 1.5


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ===========================================================================
# Header
# ===========================================================================

class Header:
    def __init__(self):
        self.timescale_ps = None
        self.timescale_lines = []
        self.scope_lines = []
        self.scope_codes = set()
        self.ports = {}
        self.body_offset = None


def read_header(handle, scope, depth):
    """Scan up to $enddefinitions, keeping the lines of the scope down to
    depth levels below it."""
    header = Header()
    path = []
    in_timescale = False
    timescale_text = b""
    scope_path = scope.split(".")
    number = 0
    for raw in handle:
        number += 1
        words = raw.split()
        if in_timescale or (words and words[0] == b"$timescale"):
            header.timescale_lines.append(raw.rstrip(b"\n"))
            timescale_text += b"".join(word for word in words if word not in (b"$timescale", b"$end"))
            in_timescale = b"$end" not in words
            if not in_timescale:
                for unit, scale in UNITS_PS.items():
                    if timescale_text.endswith(unit):
                        header.timescale_ps = float(timescale_text[: -len(unit)]) * scale
            continue
        if not words:
            continue
        below = len(path) - len(scope_path)
        inside = path[: len(scope_path)] == scope_path
        if words[0] == b"$scope":
            path.append(words[2].decode())
            if path[: len(scope_path)] == scope_path and 0 <= len(path) - len(scope_path) <= depth:
                header.scope_lines.append(raw.rstrip(b"\n"))
        elif words[0] == b"$upscope":
            if inside and 0 <= below <= depth:
                header.scope_lines.append(raw.rstrip(b"\n"))
            if not path:
                fail(f"line {number}: $upscope outside every scope")
            path.pop()
        elif words[0] == b"$var":
            if len(words) < 6:
                fail(f"line {number}: cannot read '{raw.decode().strip()}'")
            if inside and 0 <= below <= depth:
                header.scope_lines.append(raw.rstrip(b"\n"))
                header.scope_codes.add(words[3])
            if inside and below == 0 and words[2] == b"1":
                header.ports[words[4].decode()] = words[3]
        elif words[0] == b"$enddefinitions":
            header.body_offset = number
            return header
    fail("the dump has no $enddefinitions")


def body_lines(handle, first_number):
    """(line number, line) of the value changes, checked for form"""
    number = first_number
    in_block = False
    for raw in handle:
        number += 1
        line = raw.strip()
        if not line:
            continue
        lead = line[0]
        if in_block:
            in_block = not line.endswith(b"$end")
            continue
        if lead == 36:
            word = line.split()[0]
            if word in (b"$dumpvars", b"$dumpall", b"$dumpon", b"$dumpoff", b"$end"):
                continue
            if word == b"$comment":
                in_block = not line.endswith(b"$end")
                continue
            fail(f"line {number}: cannot read '{line.decode()}'")
        if lead == 35:
            if not line[1:].isdigit():
                fail(f"line {number}: cannot read the time '{line.decode()}'")
        elif lead in SCALARS:
            if len(line) < 2:
                fail(f"line {number}: cannot read '{line.decode()}'")
        elif lead in VECTORS:
            if len(line.split()) != 2:
                fail(f"line {number}: cannot read '{line.decode()}'")
        else:
            fail(f"line {number}: cannot read '{line.decode()}'")
        yield number, line


# ===========================================================================
# Windows
# ===========================================================================

def median_gap(edges):
    gaps = sorted(b - a for a, b in zip(edges, edges[1:]))
    return gaps[len(gaps) // 2] if gaps else None


def intersect(first, second):
    result = []
    for a, b in first:
        for c, d in second:
            if min(b, d) > max(a, c):
                result.append((max(a, c), min(b, d)))
    return sorted(result)


def running(edges, period):
    """Intervals in which a clock has an edge at least every GAP_PERIODS periods"""
    intervals = []
    start = None
    for a, b in zip(edges, edges[1:]):
        if b - a <= GAP_PERIODS * period:
            if start is None:
                start = a
        elif start is not None:
            intervals.append((start, a))
            start = None
    if start is not None:
        intervals.append((start, edges[-1]))
    return intervals


def find_windows(path, header):
    watch = {}
    for name in LANE_CLOCKS + RESETS + RUNNING:
        if name not in header.ports:
            fail(f"port {name} is not a one-bit variable of the scope")
        watch[header.ports[name]] = name
    value = {name: b"x" for name in watch.values()}
    edges = {name: [] for name in LANE_CLOCKS + RUNNING}
    reset_changes = []
    time = 0
    with open(path, "rb") as handle:
        for _ in range(header.body_offset):
            next(handle)
        for number, line in body_lines(handle, header.body_offset):
            lead = line[0]
            if lead == 35:
                time = int(line[1:])
                continue
            if lead not in SCALARS:
                continue
            name = watch.get(line[1:])
            if name is None:
                continue
            bit = line[:1].lower()
            if name in edges and value[name] == b"0" and bit == b"1":
                edges[name].append(time)
            if name in RESETS:
                reset_changes.append((time, name, bit))
            value[name] = bit
    end_time = time

    # Every reset released
    level = {name: b"x" for name in RESETS}
    released = []
    start = None
    for time, name, bit in reset_changes + [(end_time, None, None)]:
        if name is not None:
            level[name] = bit
        high = all(level[name] == b"1" for name in RESETS)
        if high and start is None:
            start = time
        elif not high and start is not None:
            if time > start:
                released.append((start, time))
            start = None
    if start is not None and end_time > start:
        released.append((start, end_time))

    # Every lane clock stopped, from one lane period after its last edge
    lane_periods = [median_gap(edges[name]) for name in LANE_CLOCKS]
    if None in lane_periods:
        fail("a lane clock never runs in the dump")
    lane_period = max(lane_periods)
    lane_edges = sorted(time for name in LANE_CLOCKS for time in edges[name])
    quiet = []
    for a, b in zip([0] + lane_edges, lane_edges + [end_time]):
        begin = a + lane_period if a > 0 else a
        if b > begin:
            quiet.append((begin, b))

    # core_clk and ctl_clk running
    core_period = median_gap(edges["core_clk"])
    ctl_period = median_gap(edges["ctl_clk"])
    if core_period is None or ctl_period is None:
        fail("core_clk or ctl_clk does not run in the dump")
    clocks = intersect(running(edges["core_clk"], core_period), running(edges["ctl_clk"], ctl_period))

    windows = []
    core_edges = edges["core_clk"]
    for a, b in intersect(intersect(quiet, released), clocks):
        inside = [time for time in core_edges if a <= time <= b]
        if len(inside) >= 2:
            windows.append((inside[0], inside[-1], len(inside) - 1))
    return windows, lane_period, core_period, end_time


# ===========================================================================
# Cut
# ===========================================================================

def cut(path, header, start, end, out):
    keep = header.scope_codes
    state = {}
    changes = []
    with open(path, "rb") as handle, open(out, "wb") as output:
        output.write(b"\n".join(header.timescale_lines) + b"\n")
        output.write(b"\n".join(header.scope_lines) + b"\n$enddefinitions $end\n")
        for _ in range(header.body_offset):
            next(handle)
        time = 0
        opened = False
        last_stamp = None
        for number, line in body_lines(handle, header.body_offset):
            lead = line[0]
            if lead == 35:
                time = int(line[1:])
                if time > end:
                    break
                if time > start:
                    if not opened:
                        output.write(b"#0\n$dumpvars\n")
                        output.write(b"\n".join(state.values()) + b"\n$end\n")
                        opened = True
                    last_stamp = time - start
                    output.write(b"#%d\n" % last_stamp)
                continue
            if lead in SCALARS:
                code = line[1:]
            else:
                code = line.split()[1]
            if code not in keep:
                continue
            if time <= start:
                state[code] = line
            else:
                output.write(line + b"\n")
        if not opened:
            fail("the dump ends before the window")
        if last_stamp != end - start:
            output.write(b"#%d\n" % (end - start))
        if len(state) < len(keep):
            fail(f"{len(keep) - len(state)} variables of the scope have no value at the window's start")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle windows of a bench dump, and a cut of the longest.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope, such as tb_pasubio_rx.dut")
    parser.add_argument("--core-period-ns", type=float, required=True)
    parser.add_argument("--min-cycles", type=int, default=1000)
    parser.add_argument("--depth", type=int, default=1, help="scope levels below the design kept in the cut")
    parser.add_argument("--out", help="dump cut to the longest window")
    parser.add_argument("--report", help="text report of the windows")
    options = parser.parse_args()

    try:
        with open(options.vcd, "rb") as handle:
            header = read_header(handle, options.scope, options.depth)
    except OSError as error:
        fail(f"cannot read {options.vcd}: {error}")
    if header.timescale_ps is None:
        fail("the dump has no $timescale")
    if not header.scope_codes:
        fail(f"scope {options.scope} is not in the dump")

    windows, lane_period, core_period, end_time = find_windows(options.vcd, header)
    scale = header.timescale_ps
    expected_ps = options.core_period_ns * 1000.0
    if abs(core_period * scale - expected_ps) > 0.01 * expected_ps:
        fail(f"core_clk runs at {core_period * scale:.1f} ps, not {expected_ps:.1f} ps")

    report = [f"dump {options.vcd}, scope {options.scope}, {end_time * scale / 1000:.3f} ns",
              f"core period {core_period * scale:.0f} ps, lane period {lane_period * scale:.0f} ps"]
    for a, b, cycles in windows:
        report.append(f"idle window {a * scale / 1000:10.3f} ns to {b * scale / 1000:10.3f} ns "
                      f"{cycles:6d} core cycles")
    long_enough = [window for window in windows if window[2] >= options.min_cycles]
    if long_enough:
        a, b, cycles = max(long_enough, key=lambda window: window[2])
        report.append(f"chosen window {a * scale / 1000:.3f} ns to {b * scale / 1000:.3f} ns, "
                      f"{cycles} core cycles, {(b - a) * scale / 1000:.3f} ns")
    print("\n".join(report))
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    if not long_enough:
        longest = max((window[2] for window in windows), default=0)
        fail(f"no idle window of at least {options.min_cycles} core cycles (longest {longest})")

    if options.out:
        cut(options.vcd, header, a, b, options.out)
        print(f"cut written to {options.out}")


if __name__ == "__main__":
    main()
