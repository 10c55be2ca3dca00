#!/usr/bin/env python3
# ===========================================================================
# views_liberty_check.py  Timing models against the flat routed block
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
CLOCK_PORTS = ("core_clk", "ctl_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")
MODES = {"func": ("func.sdc", "{name}_{corner}"), "shift": ("shift.sdc", "{name}_shift_{corner}")}
INTERFACES = ("phy_lane", "pix_desc", "axi_sb", "scan")
LABELS = {"phy_lane": "phy_lane*", "pix_desc": "pix_*, desc_*", "axi_sb": "axi_*, sb_*", "scan": "scan_in, scan_out"}
SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ===========================================================================
# Liberty model
# ===========================================================================

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Model:
    def __init__(self, path):
        self.path = path
        self.area = None
        self.cell = None
        self.pins = {}
        self.buses = {}
        self.types = {}
        self.parse(open(path).read().splitlines())

    # Every group is tracked by depth; only cell, type, bus, pin and timing
    # are kept.
    def parse(self, lines):
        stack = []
        for line in lines:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                record = {"kind": kind, "name": name, "attributes": {}}
                stack.append(record)
                if kind == "cell":
                    self.cell = name
                elif kind == "pin" and self.cell:
                    self.pins[name] = record
                    record["arcs"] = []
                elif kind == "bus":
                    self.buses[name] = record
                elif kind == "type":
                    self.types[name] = record
                elif kind == "timing" and len(stack) > 1 and stack[-2]["kind"] == "pin":
                    stack[-2]["arcs"].append(record["attributes"])
                continue
            match = ATTRIBUTE.match(line)
            if match and stack:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
                if match.group(1) == "area" and stack[-1]["kind"] == "cell":
                    self.area = float(match.group(2))
            opened = line.count("{") - (1 if GROUP.match(line) else 0)
            closed = line.count("}")
            for _ in range(max(0, closed - opened)):
                if stack:
                    stack.pop()

    def direction(self, pin):
        return self.pins[pin]["attributes"].get("direction", "")

    def arcs(self, pin):
        return [(arc.get("timing_type", ""), arc.get("related_pin", "")) for arc in self.pins[pin]["arcs"]]

    # Ports as the harness declares them: name, direction, width or None
    def ports(self):
        declared = []
        members = set()
        for name, record in self.buses.items():
            kind = self.types.get(record["attributes"].get("bus_type", ""))
            if not kind:
                fail(f"{self.path}: bus {name} has no type")
            high = int(kind["attributes"]["bit_from"])
            low = int(kind["attributes"]["bit_to"])
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            direction = {self.direction(bit) for bit in bits if bit in self.pins}
            if len(direction) != 1:
                fail(f"{self.path}: bus {name} has bits missing or of mixed direction")
            declared.append((name, direction.pop(), (high, low)))
            members.update(bits)
        for name in self.pins:
            if name not in members:
                declared.append((name, self.direction(name), None))
        return sorted(declared)


def expected_clock(port):
    match = re.match(r"phy_lane(\d)_data", port)
    if match:
        return f"lane_clk{match.group(1)}"
    if port.startswith(("pix_", "desc_")):
        return "core_clk"
    if port.startswith(("axi_", "sb_")):
        return "ctl_clk"
    return None


# ===========================================================================
# Arc inventory
# ===========================================================================

def arc_words(arcs):
    words = {}
    short = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clk-to-q",
             "min_clock_tree_path": "min insertion", "max_clock_tree_path": "max insertion",
             "min_pulse_width": "pulse width", "minimum_period": "period"}
    for kind, related in arcs:
        word = short.get(kind, kind)
        words.setdefault(word, set()).add(related)
    return words


# Rows: group, ports, arcs with their clocks, ports lacking an expected arc
def inventory(model, mode):
    groups = {}
    problems = []
    for pin in sorted(model.pins):
        direction = model.direction(pin)
        base = re.sub(r"\[\d+\]$", "", pin)
        if base.startswith("phy_lane"):
            group = "phy_lane*_data"
        elif base in ("core_clk", "ctl_clk") or base.startswith("lane_clk"):
            group = "clocks"
        elif "rst_n" in base:
            group = "resets"
        elif base in ("scan_en", "test_mode"):
            group = "scan_en, test_mode"
        elif base.startswith("scan_"):
            group = f"{base}"
        else:
            group = f"{base.split('_')[0]}_* {'in' if direction == 'input' else 'out'}"
        row = groups.setdefault(group, {"ports": 0, "arcs": {}, "bare": []})
        row["ports"] += 1
        words = arc_words(model.arcs(pin))
        for word, related in words.items():
            row["arcs"].setdefault(word, set()).update(related)
        if not words:
            row["bare"].append(pin)

        clock = expected_clock(pin) if mode == "func" else None
        if group == "clocks":
            for word in ("min insertion", "max insertion"):
                if word not in words:
                    problems.append(f"{pin}: no {word}")
        elif clock and direction == "input":
            for word in ("setup", "hold"):
                if words and clock not in words.get(word, set()):
                    problems.append(f"{pin}: no {word} arc against {clock}")
        elif clock and direction == "output":
            if clock not in words.get("clk-to-q", set()):
                problems.append(f"{pin}: no clock-to-output arc from {clock}")
    return groups, problems


def print_inventory(corner, mode, model, groups):
    print(f"\nArcs of {os.path.basename(model.path)} ({mode}, {corner}), area {model.area} um2")
    print(f"  {'port group':<22} {'ports':>5}  arcs (clock)")
    for group in sorted(groups):
        row = groups[group]
        arcs = "; ".join(f"{word} ({', '.join(sorted(r for r in related if r)) or 'none'})"
                         for word, related in sorted(row["arcs"].items())) or "none"
        bare = f"; {len(row['bare'])} without arcs" if row["bare"] and row["arcs"] else ""
        print(f"  {group:<22} {row['ports']:>5}  {arcs}{bare}")


def clock_tree_table(path, pin, kind):
    # First value of the rise and fall tables: an ideal edge at the clock pin
    text = open(path).read()
    start = text.find(f'pin("{pin}")')
    block = text[start:text.find('pin("', start + 10)]
    found = {}
    for match in re.finditer(r"timing_type : (\w+);\s*cell_rise\(\w+\) \{\s*values\(\"([\d.,-]+)\"\);\s*\}\s*"
                             r"cell_fall\(\w+\) \{\s*values\(\"([\d.,-]+)\"\);", block):
        found[match.group(1)] = (float(match.group(2).split(",")[0]), float(match.group(3).split(",")[0]))
    return found.get(f"{kind}_clock_tree_path")


# ===========================================================================
# Sessions
# ===========================================================================

def harness_netlist(model, path):
    ports = model.ports()
    lines = ["// Harness of the pasubio_rx timing model, written by views_liberty_check.py",
             f"module pasubio_rx_harness ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        if direction not in ("input", "output"):
            fail(f"{model.path}: port {name} has direction '{direction}'")
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{span} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  pasubio_rx u_block (\n    {connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_session(label, command, environment, log, timeout):
    env = dict(os.environ, **environment)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"{label} ran past {timeout} s"
    except OSError as error:
        return None, f"{label} did not start: {error}"
    text = open(log).read()
    if status != 0 or "SESSION END" not in text:
        tail = [line for line in text.splitlines() if "FAIL" in line or "Error" in line][-3:]
        return None, f"{label} failed (exit {status}): {' | '.join(tail) or 'see ' + log}"
    return text, None


def parse_ports(text):
    figures = {}
    count = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT" and len(words) == 6:
            _, interface, direction, side, port, slack = words
            figures[(port, side)] = (interface, direction, None if slack == "none" else float(slack))
        elif words[0] == "PORTS":
            count = int(words[1])
        elif words[0] == "PORT":
            fail(f"unparsed line: {line}")
    if count is None or count != len(figures):
        fail(f"port report incomplete: {len(figures)} figures, {count} announced")
    return figures


def parse_references(text):
    references = {}
    for line in text.splitlines():
        if line.startswith("REFERENCE "):
            _, clock, late, early, pin = line.split()[:5]
            references[clock] = (float(late), float(early), pin)
    return references


def parse_insertion(text):
    found = {}
    for line in text.splitlines():
        if line.startswith("INSERTION "):
            words = line.split()
            found[words[1]] = (float(words[2]), float(words[3]), words[4] == "1", words[5] == "1", words[6], words[7])
    return found


def parse_memory(text):
    marked = set()
    for line in text.splitlines():
        if line.startswith("MEMORY "):
            _, port, side = line.split()[:3]
            marked.add((port, side))
    return marked


# ===========================================================================
# Comparison
# ===========================================================================

def worst(figures, interface, side):
    values = [slack for (port, each_side), (group, _, slack) in figures.items()
              if group == interface and each_side == side and slack is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser(description="Timing models against the flat routed block.")
    parser.add_argument("--models", required=True, help="folder with NAME_CORNER.lib and NAME_CORNER_early.lib")
    parser.add_argument("--name", required=True, help="level, the stem of the model file names")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the block's sign-off constraints")
    parser.add_argument("--libs", required=True, nargs=3, metavar=("SS", "TT", "FF"),
                        help="file listing each corner's Liberty files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="3")
    parser.add_argument("--tolerance", type=float, required=True, help="ps, each interface and side")
    parser.add_argument("--port-tolerance", type=float, required=True, help="ps, each port and side")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--remove", help="case file: a copy of one model loses the arc it names")
    options = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(options.work, exist_ok=True)
    lib_lists = dict(zip(CORNERS, options.libs))
    problems = []
    rows = []
    clock_rows = []

    for mode in options.modes:
        sdc = os.path.join(options.constraints, MODES[mode][0])
        for corner in options.corners:
            label = f"{mode} {corner}"
            # The late model times the longest paths and the early one the
            # shortest, so both must describe the same cell.
            stem = MODES[mode][1].format(name=options.name, corner=corner)
            model_path = os.path.join(options.models, f"{stem}.lib")
            early_path = os.path.join(options.models, f"{stem}_early.lib")
            missing_files = [path for path in (model_path, early_path) if not os.path.isfile(path)]
            if missing_files:
                problems += [f"{label}: model not found: {path}" for path in missing_files]
                continue
            if options.remove:
                model_path = remove_arc(options.remove, mode, corner, model_path, options.work) or model_path

            # Arcs
            model = Model(model_path)
            early_model = Model(early_path)
            broken = False
            for each in (model, early_model):
                if each.cell != "pasubio_rx" or each.area is None:
                    problems.append(f"{label}: no pasubio_rx cell with an area in {each.path}")
                    broken = True
            if broken:
                continue
            if early_model.area != model.area:
                problems.append(f"{label}: area {early_model.area} of the early model, {model.area} of the late one")
            if early_model.ports() != model.ports():
                problems.append(f"{label}: the early and late models differ in their ports")
            for each in (model, early_model):
                groups, missing = inventory(each, mode)
                print_inventory(corner, mode, each, groups)
                problems += [f"{label}: {text}" for text in missing]

            libs = open(lib_lists[corner]).read().split()
            stem = f"{mode}_{corner}"

            # Flat block
            flat_text, error = run_session(
                f"{label} flat analysis",
                [options.sta, "-no_init", "-no_splash", "-threads", options.threads, "-exit",
                 os.path.join(here, "views_flat.tcl")],
                {"VIEW_NETLIST": options.netlist, "VIEW_SPEF": options.spef, "VIEW_SDC": sdc,
                 "VIEW_LIBS": " ".join(libs)},
                os.path.join(options.work, f"flat_{stem}.log"), options.timeout)
            if error:
                problems.append(error)
                continue
            flat = parse_ports(flat_text)
            references = parse_references(flat_text)
            memory = parse_memory(flat_text)
            # Insertion as the model carries it, at each clock pin, beside the
            # flat sinks' early and late arrival of the clock that drives it
            for clock, (early, late, early_memory, late_memory, first, last) in sorted(parse_insertion(flat_text).items()):
                pins = [clock] if clock in model.pins else \
                       [pin for pin in CLOCK_PORTS if pin in model.pins and mode == "shift"]
                for pin in pins:
                    low = clock_tree_table(early_path, pin, "min")
                    high = clock_tree_table(model_path, pin, "max")
                    if low is None or high is None:
                        continue
                    clock_rows.append((mode, corner, pin if pin == clock else f"{pin} ({clock})", min(low), max(high),
                                       early, late, early_memory or late_memory))
            for clock, (late, early, pin) in sorted(references.items()):
                print(f"  reference {label} {clock:<9} late {late:7.2f}  early {early:7.2f} ps  at {pin}")

            # Model in its harness
            harness = os.path.join(options.work, f"harness_{stem}.v")
            harness_netlist(model, harness)
            drivers = [lib for lib in libs if "INVBUF_RVT" in os.path.basename(lib)]
            model_text, error = run_session(
                f"{label} harness",
                [options.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
                 os.path.join(here, "views_harness.tcl")],
                {"VIEW_MODEL": model_path, "VIEW_MODEL_EARLY": early_path, "VIEW_HARNESS": harness, "VIEW_SDC": sdc,
                 "VIEW_LIBS": " ".join(drivers),
                 "VIEW_REFERENCES": " ".join(f"{clock} {late} {early}" for clock, (late, early, _) in references.items())},
                os.path.join(options.work, f"harness_{stem}.log"), options.timeout)
            if error:
                problems.append(error)
                continue
            timed = parse_ports(model_text)

            # Every port figure on both sides
            for key in sorted(set(flat) | set(timed)):
                port, side = key
                flat_slack = flat.get(key, (None, None, None))[2]
                model_slack = timed.get(key, (None, None, None))[2]
                if (flat_slack is None) != (model_slack is None):
                    which = "model" if model_slack is None else "flat analysis"
                    problems.append(f"{label}: {port} {SIDES[side]}: no figure from the {which}")
                elif flat_slack is not None and abs(model_slack - flat_slack) > options.port_tolerance:
                    problems.append(f"{label}: {port} {SIDES[side]}: model {model_slack:.2f}, "
                                    f"flat {flat_slack:.2f} ps, beyond {options.port_tolerance} ps")

            for interface in INTERFACES:
                for side in ("max", "min"):
                    flat_worst = worst(flat, interface, side)
                    model_worst = worst(timed, interface, side)
                    ports = [port for (port, each_side), value in flat.items() if value[0] == interface and each_side == side]
                    estimate = any((port, side) in memory for port in ports if flat[(port, side)][2] == flat_worst)
                    rows.append((interface, mode, corner, side, model_worst, flat_worst, estimate))
                    if flat_worst is None or model_worst is None:
                        problems.append(f"{label}: {LABELS[interface]} {SIDES[side]}: figure missing")
                    elif abs(model_worst - flat_worst) > options.tolerance:
                        problems.append(f"{label}: {LABELS[interface]} {SIDES[side]}: difference "
                                        f"{model_worst - flat_worst:+.2f} ps beyond {options.tolerance} ps")

    # Insertion
    print(f"\n{'clock pin':<22} {'mode':<6} {'corner':<6} {'model min':>9} {'model max':>9} {'flat early':>10} {'flat late':>9}")
    for mode, corner, clock, low, high, early, late, estimate in clock_rows:
        mark = "  estimate" if estimate else ""
        print(f"{clock:<22} {mode:<6} {corner:<6} {low:9.2f} {high:9.2f} {early:10.2f} {late:9.2f}{mark}")

    # Table
    print(f"\n{'interface':<18} {'mode':<6} {'corner':<6} {'check':<6} {'model':>8} {'flat':>8} {'diff':>7} {'tol':>5}")
    for interface, mode, corner, side, model_worst, flat_worst, estimate in rows:
        model_text = f"{model_worst:8.2f}" if model_worst is not None else "    none"
        flat_text = f"{flat_worst:8.2f}" if flat_worst is not None else "    none"
        diff = f"{model_worst - flat_worst:+7.2f}" if None not in (model_worst, flat_worst) else "   none"
        mark = "  estimate" if estimate else ""
        print(f"{LABELS[interface]:<18} {mode:<6} {corner:<6} {SIDES[side]:<6} {model_text} {flat_text} {diff} "
              f"{options.tolerance:5.1f}{mark}")

    if problems:
        # Missing arcs, figures and failed sessions are listed ahead of the
        # differences, which can run past the 40 lines shown.
        problems.sort(key=lambda text: "beyond" in text)
        for text in problems[:40]:
            print(f"MISS {text}")
        if len(problems) > 40:
            print(f"MISS ... and {len(problems) - 40} more")
        fail(f"{len(problems)} differences, missing figures or failed sessions")
    print("PASS: every interface within tolerance at every corner")


# ===========================================================================
# Bad case
# ===========================================================================

def remove_arc(case, mode, corner, model_path, work):
    settings = {}
    for line in open(case):
        line = line.split("#")[0].strip()
        if line:
            key, value = line.split(None, 1)
            settings[key] = value.strip()
    for key in ("mode", "corner", "pin", "timing_type", "related_pin"):
        if key not in settings:
            fail(f"{case}: no {key}")
    if settings["corner"] != corner or settings["mode"] != mode:
        return None
    lines = open(model_path).read().splitlines(keepends=True)
    pin_at = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{settings["pin"]}") {{'), None)
    if pin_at is None:
        fail(f"{case}: pin {settings['pin']} not in {model_path}")
    removed = None
    index = pin_at + 1
    while index < len(lines) and not lines[index].lstrip().startswith("pin("):
        if lines[index].strip() == "timing() {":
            depth, end = 0, index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            block = "".join(lines[index:end + 1])
            if (f'related_pin : "{settings["related_pin"]}";' in block
                    and f"timing_type : {settings['timing_type']};" in block):
                removed = (index, end)
                break
            index = end
        index += 1
    if removed is None:
        fail(f"{case}: no {settings['timing_type']} arc against {settings['related_pin']} on {settings['pin']}")
    copy = os.path.join(work, f"case_{mode}_{corner}.lib")
    with open(copy, "w") as handle:
        handle.writelines(lines[:removed[0]] + lines[removed[1] + 1:])
    print(f"case: {settings['timing_type']} arc of {settings['pin']} against {settings['related_pin']} "
          f"removed from a copy of the {mode} {corner} model ({removed[1] - removed[0] + 1} lines)")
    return copy


if __name__ == "__main__":
    main()
