#!/usr/bin/env python3
# ===========================================================================
# power_split.py  Power of a routed level by unit
# ===========================================================================

"""Splits the power of a per-instance table by unit and by kind of cell.

An instance whose name starts with a unit's instance name (u_lane0.word[0]
and the like) belongs to that unit. Clock tree buffers, repair buffers, port
buffers, scan cells and physical cells are rows of their own, found by the
name that the flow gives them. Every other cell, such as the unnamed _NNNN_
logic of synthesis, is given a unit by connectivity:

1. the unit of the nearest unit instance (register, latch, memory, clock
   gate or tie cell) that its output cone reaches, counted in cells, through
   unnamed logic and repair buffers alike;
2. failing that, the unit of the nearest unit instance in its fan-in cone,
   counted the same way;
3. failing both, the row "unattributed".

Where several units are equally near, the one with the most instances at that
distance wins, then the first by name. Within a row the power is split by
kind of cell: flip-flops and latches, memories, clock gates and the rest
(combinational). A fixed power for each memory instance, from the limits'
[power.macro_mw], is added in a column of its own, as sign-off adds it to
power_mw.
"""

import argparse
import csv
import gzip
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
KINDS = ["flops", "macros", "clock gates", "combinational"]

# Rows of the cells that the flow names, in the order printed
FLOW_ROWS = [
    ("clock tree buffers",   re.compile(r"^(clkbuf|clkload|clk_)")),
    ("timing repair",        re.compile(r"^(rebuffer|split|gate_sizing)")),
    ("hold repair",          re.compile(r"^hold\d")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d")),
    ("port buffers",         re.compile(r"^(input|output)\d")),
    ("scan cells",           re.compile(r"^scan_(lockup|in_buffer|out_buffer)_")),
    ("physical cells",       re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP|WELLTAP|ANTENNA)")),
]
UNIT = re.compile(r"^(u_\w+)\.")
# The timer adds up its power in single precision, so its totals can stand a
# few parts in a million apart from the sum of its instances.
TOLERANCE = 1e-4


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kind_of(master):
    if master.startswith("fake"):
        return "macros"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", master):
        return "flops"
    return "combinational"


# ===========================================================================
# Inputs
# ===========================================================================

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"figure {name} is missing from {path}")
    return figures


def read_instances(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            heading = next(reader, None)
            if heading != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected heading {heading}")
            for number, fields in enumerate(reader, start=2):
                if len(fields) != 6:
                    fail(f"{path} line {number}: cannot read {fields}")
                try:
                    watts = [float(field) for field in fields[2:]]
                except ValueError:
                    fail(f"{path} line {number}: cannot read {fields}")
                if not all(math.isfinite(value) for value in watts):
                    fail(f"{path} line {number}: power is not a number")
                rows[fields[0]] = (fields[1], [value * 1e3 for value in watts])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_fixed_power(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not fixed:
        fail(f"{path} has no [power.macro_mw]")
    return fixed


def read_directions(paths, masters):
    """Output pins of the masters that the netlist uses, from their Liberty views"""
    outputs = defaultdict(set)
    found = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                cell = None
                pin = None
                for line in handle:
                    if "cell" in line:
                        match = cell_pattern.match(line)
                        if match:
                            cell = match.group(1) if match.group(1) in masters else None
                            if cell:
                                found.add(cell)
                            pin = None
                            continue
                    if cell is None:
                        continue
                    if "pin" in line or "bus" in line:
                        match = pin_pattern.match(line)
                        if match:
                            pin = match.group(2).split("[")[0]
                            continue
                    if pin and "direction" in line:
                        match = direction_pattern.match(line)
                        if match and match.group(1) == "output":
                            outputs[cell].add(pin)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    missing = masters - found
    if missing:
        fail(f"no Liberty view of {', '.join(sorted(missing))}")
    return outputs


# ===========================================================================
# Netlist
# ===========================================================================

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")


class Netlist:
    def __init__(self):
        self.instances = {}       # name: master
        self.pins = {}            # name: [(pin, nets)]
        self.vectors = {}         # port or wire: (msb, lsb)


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, name, number, other = match.groups()
        if escaped:
            result.append(("name", escaped[1:]))
        elif name:
            result.append(("name", name))
        elif number:
            result.append(("number", number))
        elif other:
            result.append(("symbol", other))
    return result


def read_netlist(path):
    netlist = Netlist()
    items = tokens(path)
    index = 0

    def peek():
        return items[index] if index < len(items) else ("end", "")

    def take(kind=None, text=None):
        nonlocal index
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (text and token[1] != text):
            fail(f"{path}: expected {text or kind} at token {index}, found '{token[1]}'")
        index += 1
        return token[1]

    def statement_end():
        nonlocal index
        while peek()[1] != ";":
            if peek()[0] == "end":
                fail(f"{path}: statement without ';'")
            index += 1
        index += 1

    def expression():
        """Net names of one connection, bit by bit"""
        token = peek()
        if token[1] == "{":
            take("symbol", "{")
            nets = []
            while True:
                nets.extend(expression())
                if peek()[1] == ",":
                    take("symbol", ",")
                    continue
                take("symbol", "}")
                return nets
        if token[1] == ")":
            return []
        if token[0] == "number":
            take()
            return [None]
        name = take("name")
        if peek()[1] == "[":
            take("symbol", "[")
            bit = take("number")
            if peek()[1] == ":":
                fail(f"{path}: part select of {name} is not read")
            take("symbol", "]")
            return [f"{name}[{bit}]"]
        if name in netlist.vectors:
            msb, lsb = netlist.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    module = None
    while peek()[0] != "end":
        word = take()
        if word == "module":
            module = take("name")
            statement_end()
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            vector = None
            if peek()[1] == "[":
                take("symbol", "[")
                msb = int(take("number"))
                take("symbol", ":")
                lsb = int(take("number"))
                take("symbol", "]")
                vector = (msb, lsb)
            while True:
                name = take("name")
                if vector:
                    netlist.vectors[name] = vector
                if word in ("input", "output"):
                    bits = expression_bits(name, vector)
                    netlist.pins.setdefault(f"port {name}", [])
                    netlist.pins[f"port {name}"].append(("O" if word == "input" else "I", bits))
                if peek()[1] == ",":
                    take("symbol", ",")
                    continue
                take("symbol", ";")
                break
        elif word == "assign":
            left = expression()
            take("symbol", "=")
            right = expression()
            name = f"assign {len(netlist.instances)}"
            netlist.instances[name] = "assign"
            netlist.pins[name] = [("Y", left), ("A", right)]
            take("symbol", ";")
        elif module is None:
            fail(f"{path}: '{word}' outside a module")
        else:
            master = word
            name = take("name")
            take("symbol", "(")
            connections = []
            while peek()[1] != ")":
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                nets = expression()
                take("symbol", ")")
                connections.append((pin, nets))
                if peek()[1] == ",":
                    take("symbol", ",")
            take("symbol", ")")
            take("symbol", ";")
            if name in netlist.instances:
                fail(f"{path}: instance {name} appears twice")
            netlist.instances[name] = master
            netlist.pins[name] = connections
    if not netlist.instances:
        fail(f"{path} has no instances")
    return netlist


def expression_bits(name, vector):
    if not vector:
        return [name]
    msb, lsb = vector
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ===========================================================================
# Attribution
# ===========================================================================

def flow_row(name):
    for row, pattern in FLOW_ROWS:
        if pattern.match(name):
            return row
    return None


def attribute(netlist, outputs):
    """Unit of every instance that has no unit in its name"""
    drivers = {}
    loads = defaultdict(list)
    inputs_of = defaultdict(set)
    outputs_of = defaultdict(set)
    for name, connections in netlist.pins.items():
        is_port = name.startswith("port ")
        master = netlist.instances.get(name)
        for pin, nets in connections:
            if is_port:
                is_output = pin == "O"
            elif master == "assign":
                is_output = pin == "Y"
            else:
                is_output = pin in outputs[master]
            for net in nets:
                if net is None:
                    continue
                if is_output:
                    drivers[net] = name
                    outputs_of[name].add(net)
                else:
                    loads[net].append(name)
                    inputs_of[name].add(net)

    unit = {}
    for name in netlist.instances:
        match = UNIT.match(name)
        if match:
            unit[name] = match.group(1)
    free = {name for name in netlist.instances if name not in unit and flow_row(name) is None}
    passable = {name for name in netlist.instances if name not in unit}

    def spread(neighbours):
        """Breadth-first from the units' own instances; a free instance takes
        the unit of the nearest ones."""
        found = {}
        frontier = {name: unit[name] for name in unit}
        reached = set(frontier)
        while frontier:
            votes = defaultdict(Counter)
            for name, label in frontier.items():
                for neighbour in neighbours(name):
                    if neighbour in reached or neighbour not in passable:
                        continue
                    votes[neighbour][label] += 1
            frontier = {}
            for neighbour, counts in votes.items():
                best = max(counts.values())
                label = min(label for label, count in counts.items() if count == best)
                frontier[neighbour] = label
                reached.add(neighbour)
                if neighbour in free and neighbour not in found:
                    found[neighbour] = label
        return found

    # Fan-out first: from a unit instance back to the drivers of its inputs
    backward = spread(lambda name: (drivers[net] for net in inputs_of[name] if net in drivers))
    forward = spread(lambda name: (load for net in outputs_of[name] for load in loads[net]))
    rule = {}
    for name in free:
        if name in backward:
            unit[name] = backward[name]
            rule[name] = "fan-out"
        elif name in forward:
            unit[name] = forward[name]
            rule[name] = "fan-in"
        else:
            rule[name] = "none"
    return unit, rule


# ===========================================================================
# Split
# ===========================================================================

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Power of a routed level by unit.")
    parser.add_argument("--report", required=True, help="report.json with the power figures")
    parser.add_argument("--instances", required=True, help="power by instance, tab-separated")
    parser.add_argument("--netlist", required=True, help="flat final netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and memory libraries")
    parser.add_argument("--limits", required=True, help="limits with [power.macro_mw]")
    parser.add_argument("--title", default="power split")
    parser.add_argument("--txt", help="text copy of the split")
    parser.add_argument("--csv", help="the split as a table")
    options = parser.parse_args()

    figures = read_report(options.report)
    table = read_instances(options.instances)
    fixed_mw = read_fixed_power(options.limits)
    netlist = read_netlist(options.netlist)
    masters = {master for master in netlist.instances.values() if master != "assign"}
    outputs = read_directions(options.liberty, masters)
    unit, rule = attribute(netlist, outputs)

    # Every powered instance of the table must be in the netlist with the same cell.
    for name, (master, watts) in table.items():
        if name in netlist.instances:
            if netlist.instances[name] != master:
                fail(f"{name} is {master} in the table and {netlist.instances[name]} in the netlist")
        elif flow_row(name) != "physical cells" or watts[3] != 0.0:
            fail(f"{name} ({master}) of the table is not in the netlist")
    missing = [name for name, master in netlist.instances.items() if master != "assign" and name not in table]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the table, such as {missing[0]}")

    # Rows
    power = defaultdict(lambda: defaultdict(float))
    cells = Counter()
    fixed = defaultdict(float)
    rules = Counter()
    for name, (master, watts) in table.items():
        row = flow_row(name) or unit.get(name, "unattributed")
        power[row][kind_of(master)] += watts[3]
        cells[row] += 1
        if name in rule:
            rules[rule[name]] += 1
        if master.startswith("fake"):
            if master not in fixed_mw:
                fail(f"no fixed power for memory {master} in {options.limits}")
            fixed[row] += fixed_mw[master]

    units = sorted((row for row in power if row.startswith("u_")), key=natural)
    others = [row for row, _ in FLOW_ROWS if row in power] + (["unattributed"] if "unattributed" in power else [])
    order = units + others
    table_total = sum(watts[3] for _, watts in table.values())
    split_total = sum(sum(kinds.values()) for kinds in power.values())
    fixed_total = sum(fixed.values())
    library_total = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    groups_total = (figures["clock_power_mw"] + figures["sequential_power_mw"]
                    + figures["combinational_power_mw"] + figures["macro_power_mw"])

    lines = [options.title, ""]
    lines.append("Figures of the report (mW)")
    for name in FIGURES:
        lines.append(f"  {name:<28}{figures[name]:10.3f}")
    lines.append(f"  {'fixed memory power':<28}{fixed_total:10.3f}")
    lines.append(f"  {'power without it':<28}{figures['power_mw'] - fixed_total:10.3f}")
    lines.append(f"  {'memories without it':<28}{figures['macro_power_mw'] - fixed_total:10.3f}")
    lines.append("")

    heading = f"{'row':<22}{'cells':>7}" + "".join(f"{kind:>15}" for kind in KINDS) + \
              f"{'total':>10}{'share':>8}{'fixed mem':>11}{'with fixed':>12}"
    lines.append("Split by unit (mW)")
    lines.append(heading)
    lines.append("-" * len(heading))
    records = []
    for row in order:
        kinds = power[row]
        total = sum(kinds.values())
        share = 100.0 * total / table_total if table_total else 0.0
        lines.append(f"{row:<22}{cells[row]:>7}" + "".join(f"{kinds[kind]:>15.4f}" for kind in KINDS) +
                     f"{total:>10.4f}{share:>7.1f}%{fixed[row]:>11.3f}{total + fixed[row]:>12.4f}")
        records.append([row, cells[row]] + [f"{kinds[kind]:.6f}" for kind in KINDS] +
                       [f"{total:.6f}", f"{share:.2f}", f"{fixed[row]:.3f}", f"{total + fixed[row]:.6f}"])
    lines.append("-" * len(heading))
    kind_totals = [sum(power[row][kind] for row in order) for kind in KINDS]
    lines.append(f"{'sum':<22}{sum(cells.values()):>7}" + "".join(f"{value:>15.4f}" for value in kind_totals) +
                 f"{split_total:>10.4f}{100.0:>7.1f}%{fixed_total:>11.3f}{split_total + fixed_total:>12.4f}")
    lines.append("")
    lines.append(f"Cells given a unit by connectivity: {rules['fan-out']} by fan-out, {rules['fan-in']} by fan-in, "
                 f"{rules['none']} unattributed")

    # Checks
    checks = [
        ("split sums to the instance table", split_total, table_total),
        ("instance table matches internal + switching + leakage", table_total, library_total),
        ("instance table and fixed memory power match power_mw", table_total + fixed_total, figures["power_mw"]),
        ("clock + sequential + combinational + macro match power_mw", groups_total, figures["power_mw"]),
    ]
    failed = False
    lines.append("")
    for text, value, reference in checks:
        good = abs(value - reference) <= TOLERANCE * max(abs(reference), 1.0)
        failed |= not good
        lines.append(f"{'PASS' if good else 'FAIL'}: {text}: {value:.6f} mW against {reference:.6f} mW")

    print("\n".join(lines))
    if options.txt:
        with open(options.txt, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["row", "cells"] + [kind.replace(" ", "_") + "_mw" for kind in KINDS] +
                            ["total_mw", "share_pct", "fixed_memory_mw", "with_fixed_mw"])
            writer.writerows(records)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
