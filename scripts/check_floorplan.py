#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Placed layout against floorplan and scan targets
# ===========================================================================

import argparse
import os
import re
import sys

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.5
ASPECT_TARGET = 1.3
ASPECT_TOLERANCE = 0.01
POSITION_TOLERANCE = 1.0
CENTRE_TOLERANCE = 2.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
REQUIRED_DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*"]
LANE_MEMORY = "fakeregfile_64x64"
QUEUE_MEMORY = "fakeram_256x64"
CHECKS = ["outline", "utilization", "macros", "keepouts", "regions", "pins", "scan", "layers"]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_config(path):
    """Plain assignments of a make file, continuation lines joined."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_lef_outputs(paths):
    """Output pins of each macro."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return outputs


def def_statements(path):
    """Yields (section, words) for each statement of a DEF file."""
    section = None
    words = []
    for line in open(path):
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            words.append(word)
            if word != ";":
                continue
            statement = words[:-1]
            words = []
            if not statement:
                continue
            if section is None and statement[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS",
                                                    "GROUPS", "SPECIALNETS", "NETS"):
                section = statement[0]
                continue
            if section and statement[0] == "END" and len(statement) > 1 and statement[1] == section:
                section = None
                continue
            if section and statement[:2] == ["END", section]:
                section = None
                continue
            yield section, statement
        if len(words) == 2 and words[0] == "END":
            if words[1] == section:
                section = None
            words = []


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.groups = {}
        self.special_layers = {}
        self.nets = {}
        for section, words in def_statements(path):
            if section is None:
                self.header(words)
            elif section == "COMPONENTS" and words[0] == "-":
                self.component(words)
            elif section == "PINS" and words[0] == "-":
                self.pin(words)
            elif section == "BLOCKAGES" and words[0] == "-":
                self.blockage(words)
            elif section == "REGIONS" and words[0] == "-":
                self.region(words)
            elif section == "GROUPS" and words[0] == "-":
                self.groups[words[1]] = [w for w in words[2:] if not w.startswith("+")]
            elif section == "SPECIALNETS" and words[0] == "-":
                self.special_net(words)
            elif section == "NETS" and words[0] == "-":
                self.net(words)

    def um(self, value):
        return float(value) / self.units

    def header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self.um(w) for w in words if re.match(r"^-?\d+$", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))

    def component(self, words):
        name, master = words[1], words[2]
        record = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                record["status"] = word
                record["x"], record["y"] = self.um(words[i + 2]), self.um(words[i + 3])
                record["orient"] = words[i + 5]
            elif word == "HALO":
                offset = i + 2 if words[i + 1] == "SOFT" else i + 1
                record["halo"] = [self.um(w) for w in words[offset:offset + 4]]
        self.components[name] = record

    def pin(self, words):
        name = words[1]
        record = {"direction": None, "use": None, "layers": [], "x": None, "y": None, "box": None}
        for i, word in enumerate(words):
            if word == "DIRECTION":
                record["direction"] = words[i + 1]
            elif word == "USE":
                record["use"] = words[i + 1]
            elif word == "LAYER":
                record["layers"].append(words[i + 1])
                corners = [self.um(w) for w in words[i + 2:i + 12] if re.match(r"^-?\d+$", w)]
                if record["box"] is None and len(corners) >= 4:
                    record["box"] = corners[:4]
            elif word in ("PLACED", "FIXED", "FIRM"):
                record["x"], record["y"] = self.um(words[i + 2]), self.um(words[i + 3])
        self.pins[name] = record

    def blockage(self, words):
        if "PLACEMENT" not in words:
            return
        numbers = [self.um(w) for w in words if re.match(r"^-?\d+$", w)]
        self.blockages.append({"soft": "SOFT" in words, "rect": numbers[:4]})

    def region(self, words):
        numbers = [self.um(w) for w in words if re.match(r"^-?\d+$", w)]
        rects = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
        kind = words[words.index("TYPE") + 1] if "TYPE" in words else None
        self.regions[words[1]] = {"rects": rects, "type": kind}

    def special_net(self, words):
        layers = self.special_layers.setdefault(words[1], set())
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 1 < len(words):
                layers.add(words[i + 1])

    def net(self, words):
        connections = []
        layers = set()
        i = 2
        while i < len(words):
            if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
                continue
            if words[i] in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                layers.add(words[i + 1])
            i += 1
        self.nets[words[1]] = {"connections": connections, "layers": layers}


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def ok(self, check, text):
        print(f"ok    {check:12s} {text}")

    def fail(self, check, text):
        print(f"FAIL  {check:12s} {text}")
        self.failures.append(check)

    def note(self, check, text):
        print(f"note  {check:12s} {text}")


def config_box(config, name, report):
    if name not in config:
        report.fail("outline", f"{name} is not set in the configuration")
        return None
    return [float(v) for v in config[name].split()]


def check_outline(layout, config, report):
    die = layout.die
    if die is None:
        report.fail("outline", "the DEF has no DIEAREA")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    if abs(aspect - ASPECT_TARGET) > ASPECT_TOLERANCE:
        report.fail("outline", f"die {width:.2f} x {height:.2f} um is {aspect:.3f} tall to 1 wide, "
                    f"expected {ASPECT_TARGET}")
    else:
        report.ok("outline", f"die {width:.2f} x {height:.2f} um, {aspect:.3f} tall to 1 wide")
    expected = config_box(config, "DIE_AREA", report)
    if expected and any(abs(a - b) > 0.01 for a, b in zip(expected, die)):
        report.fail("outline", f"DEF die {die} differs from DIE_AREA {expected}")


def check_utilization(layout, config, sizes, report, label, judged=True):
    core = config_box(config, "CORE_AREA", report)
    if core is None:
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({c["master"] for c in layout.components.values() if c["master"] not in sizes})
    if missing:
        report.fail("utilization", f"no LEF size for {', '.join(missing[:5])}")
        return
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout.components.values())
    percent = 100.0 * area / core_area
    text = f"{label}: {percent:.2f}% of {core_area:.0f} um2 (cells, taps and memories)"
    if not judged:
        report.note("utilization", text)
    elif abs(percent - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        report.fail("utilization", text + f", expected {UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}")
    else:
        report.ok("utilization", text)


def lane_memories(layout):
    pairs = {}
    for name, record in layout.components.items():
        if record["master"] != LANE_MEMORY:
            continue
        match = re.search(r"u_fifo(\d)[./\\]+u_mem_(lo|hi)", name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = (name, record)
    return pairs


def check_macros(layout, config, sizes, report):
    pairs = lane_memories(layout)
    if sorted(pairs) != [0, 1, 2, 3] or any(sorted(p) != ["hi", "lo"] for p in pairs.values()):
        report.fail("macros", f"expected low and high memories of lanes 0 to 3, found {sorted(pairs)}")
        return
    width, height = sizes[LANE_MEMORY]
    west_face = float(config.get("MEMORY_WEST_FACE", "nan"))
    gap = float(config.get("MEMORY_PAIR_GAP", "nan"))
    good = True
    for lane in range(4):
        low_name, low = pairs[lane]["lo"]
        high_name, high = pairs[lane]["hi"]
        for name, record in ((low_name, low), (high_name, high)):
            if record["status"] not in ("FIXED", "FIRM"):
                report.fail("macros", f"{name} is {record['status']}, not fixed")
                good = False
        if low["orient"] != "N":
            report.fail("macros", f"{low_name} orientation {low['orient']}, expected N (R0, pins west)")
            good = False
        if high["orient"] != "FN":
            report.fail("macros", f"{high_name} orientation {high['orient']}, expected FN (MY, pins east)")
            good = False
        if abs(low["x"] - west_face) > POSITION_TOLERANCE:
            report.fail("macros", f"{low_name} west face at x = {low['x']:.2f}, expected {west_face}")
            good = False
        if abs(high["x"] - (low["x"] + width)) > 0.01 or abs(high["y"] - low["y"]) > 0.01:
            report.fail("macros", f"lane {lane} halves are not back to back")
            good = False
    for lane in range(3):
        upper = pairs[lane]["lo"][1]["y"]
        lower = pairs[lane + 1]["lo"][1]["y"]
        spacing = upper - (lower + height)
        if upper <= lower:
            report.fail("macros", f"lane {lane} pair is not north of lane {lane + 1}")
            good = False
        elif abs(spacing - gap) > 0.1:
            report.fail("macros", f"gap between lanes {lane} and {lane + 1} is {spacing:.2f} um, expected {gap}")
            good = False
    queue = [(n, r) for n, r in layout.components.items() if r["master"] == QUEUE_MEMORY]
    core = config_box(config, "CORE_AREA", report)
    if len(queue) != 1:
        report.fail("macros", f"expected one {QUEUE_MEMORY}, found {len(queue)}")
        good = False
    elif core:
        name, record = queue[0]
        queue_width = sizes[QUEUE_MEMORY][0]
        if record["orient"] != "N":
            report.fail("macros", f"{name} orientation {record['orient']}, expected N (pins facing the core)")
            good = False
        if abs(record["x"] + queue_width - core[2]) > POSITION_TOLERANCE or abs(record["y"] - core[1]) > POSITION_TOLERANCE:
            report.fail("macros", f"{name} at ({record['x']:.2f}, {record['y']:.2f}) is not in the south-east corner")
            good = False
    if good:
        report.ok("macros", f"four back-to-back pairs at x = {pairs[0]['lo'][1]['x']:.2f}, gaps {gap} um, "
                  "queue in the south-east corner")


def check_keepouts(layout, config, sizes, report):
    good = True
    for name, record in layout.components.items():
        if record["master"] in (LANE_MEMORY, QUEUE_MEMORY) and not record["halo"]:
            report.fail("keepouts", f"{name} has no halo")
            good = False
    pairs = lane_memories(layout)
    if sorted(pairs) != [0, 1, 2, 3]:
        report.fail("keepouts", "lane memories missing, channels cannot be found")
        return
    height = sizes[LANE_MEMORY][1]
    soft = [b["rect"] for b in layout.blockages if b["soft"]]
    for lane in range(3):
        low = pairs[lane + 1]["lo"][1]
        gap_lly = low["y"] + height
        gap_ury = pairs[lane]["lo"][1]["y"]
        gap_x = low["x"] + sizes[LANE_MEMORY][0]
        covered = [r for r in soft
                   if r[0] <= gap_x <= r[2] and r[1] <= gap_lly + 0.5 and r[3] >= gap_ury - 0.5]
        if not covered:
            report.fail("keepouts", f"no soft placement blockage over the channel below lane {lane}")
            good = False
    if good:
        report.ok("keepouts", f"halos on every memory, {len(soft)} soft blockages over the channels")


def check_regions(layout, config, report):
    west_face = float(config.get("MEMORY_WEST_FACE", "nan"))
    good = True
    for lane in range(4):
        name = f"lane{lane}_front"
        region = layout.regions.get(name)
        members = [m for m in layout.groups.get(name, []) if m != "REGION"]
        if region is None or not region["rects"]:
            report.fail("regions", f"region {name} is missing")
            good = False
            continue
        if any(r[2] > west_face + 0.01 for r in region["rects"]):
            report.fail("regions", f"region {name} reaches east of the memory column")
            good = False
        if len(members) < 2:
            report.fail("regions", f"group {name} holds no cells")
            good = False
    if good:
        report.ok("regions", "one front-end region per lane band, west of the memories")


def pin_edge(layout, pin):
    die = layout.die
    if pin["x"] is None:
        return None
    box = pin["box"] or [0, 0, 0, 0]
    left, right = pin["x"] + box[0], pin["x"] + box[2]
    bottom, top = pin["y"] + box[1], pin["y"] + box[3]
    if abs(left - die[0]) < 0.01:
        return "west"
    if abs(right - die[2]) < 0.01:
        return "east"
    if abs(bottom - die[1]) < 0.01:
        return "south"
    if abs(top - die[3]) < 0.01:
        return "north"
    return None


def check_pins(layout, config, sizes, report):
    signal = {n: p for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
    if not signal:
        report.fail("pins", "the DEF has no signal pins")
        return
    pairs = lane_memories(layout)
    height = sizes[LANE_MEMORY][1]
    gap = float(config.get("MEMORY_PAIR_GAP", "nan"))
    good = True
    for name, pin in sorted(signal.items()):
        base = name.split("[")[0]
        lane = re.match(r"^(?:lane_clk|lane_rst_n|phy_lane)(\d)", base)
        if lane:
            expected = "west"
        elif base.startswith("pix_") or base.startswith("desc_"):
            expected = "east"
        else:
            expected = "south"
        edge = pin_edge(layout, pin)
        if edge != expected:
            report.fail("pins", f"{name} on the {edge or 'no'} edge, expected {expected}")
            good = False
            continue
        if lane and int(lane.group(1)) in pairs:
            low = pairs[int(lane.group(1))]["lo"][1]
            y = pin["y"]
            if not (low["y"] - gap / 2 <= y <= low["y"] + height + gap / 2):
                report.fail("pins", f"{name} at y = {y:.2f} is outside the band of lane {lane.group(1)}")
                good = False
    for lane in range(4):
        clock = signal.get(f"lane_clk{lane}")
        if clock and lane in pairs:
            low = pairs[lane]["lo"][1]
            centre = low["y"] + height / 2
            if abs(clock["y"] - centre) > CENTRE_TOLERANCE:
                report.fail("pins", f"lane_clk{lane} at y = {clock['y']:.2f}, band middle {centre:.2f}")
                good = False
    clocks = [signal.get("core_clk"), signal.get("ctl_clk")]
    if None in clocks:
        report.fail("pins", "core_clk or ctl_clk is missing")
        return
    middle = (layout.die[0] + layout.die[2]) / 2
    low_x, high_x = sorted(p["x"] for p in clocks)
    between = [n for n, p in signal.items()
               if pin_edge(layout, p) == "south" and low_x < p["x"] < high_x]
    if between or abs((low_x + high_x) / 2 - middle) > CENTRE_TOLERANCE:
        report.fail("pins", "core_clk and ctl_clk are not side by side at the middle of the south edge")
        good = False
    if good:
        report.ok("pins", f"{len(signal)} pins: lanes west in their bands, pixel and descriptor ports east, "
                  "the rest south with both core clocks at the middle")


# Cells that carry the scan path, with the input that it enters by
SCAN_PATH_INPUTS = [(r"^SDFH", "SI"), (r"^DLL", "D"), (r"^(BUF|INV|HB)", "A")]


def trace_chains(layout, outputs):
    """Follows each scan_out[k] back through the drivers of its path to
    scan_in[k]. Returns, for each chain, its flip-flops and lockup latches
    in shift order and the fault that broke the trace, if any."""
    net_of = {}
    driver = {}
    for name, net in layout.nets.items():
        for component, pin in net["connections"]:
            net_of[(component, pin)] = name
            if component == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[name] = ("PIN", pin)
            elif pin in outputs.get(layout.components.get(component, {}).get("master"), ()):
                driver[name] = (component, pin)

    chains = {}
    for index in range(SCAN_CHAINS):
        cells = []
        fault = None
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        seen = set()
        while fault is None:
            if net is None:
                fault = "an open input on its path"
                break
            if net in seen:
                fault = f"a loop through net {net}"
                break
            seen.add(net)
            source = driver.get(net)
            if source is None:
                fault = f"net {net}, which has no driver"
                break
            component, pin = source
            if component == "PIN":
                if pin != f"scan_in[{index}]":
                    fault = f"port {pin}"
                break
            master = layout.components[component]["master"]
            entry = next((p for pattern, p in SCAN_PATH_INPUTS if re.match(pattern, master)), None)
            if entry is None:
                fault = f"{component} ({master}), which is not a scan cell, buffer or lockup latch"
                break
            if entry in ("SI", "D"):
                cells.append(component)
            net = net_of.get((component, entry))
        chains[index] = (cells[::-1], fault)
    return chains


def check_scan(layout, outputs, report):
    flops = [n for n, c in layout.components.items() if re.match(r"^(DFF|SDF|ASYNC_DFF)", c["master"])]
    plain = [n for n in flops if not layout.components[n]["master"].startswith("SDFH")]
    scan = len(flops) - len(plain)
    if plain:
        report.fail("scan", f"{len(plain)} flip-flops are not scan cells, such as {plain[0]} "
                    f"({layout.components[plain[0]]['master']})")
        return
    if scan == 0:
        report.fail("scan", "no scan flip-flops in the layout")
        return
    tied = sum(1 for n, net in layout.nets.items()
               for component, pin in net["connections"]
               if pin == "SI" and any(c[0] != "PIN" and layout.components.get(c[0], {}).get("master", "").startswith("TIELO")
                                      for c in net["connections"]))
    if not layout.nets:
        report.fail("scan", "the DEF has no NETS section, so scan inputs cannot be traced")
        return
    if tied == scan:
        report.ok("scan", f"{scan} SDFH flip-flops, scan inputs tied low")
        report.note("scan", f"chains are not stitched yet: the trace of {SCAN_CHAINS} chains from "
                    "scan_in to scan_out runs on a stitched layout")
        return

    chains = trace_chains(layout, outputs)
    good = True
    chain_of = {}
    lengths = {}
    for index, (cells, fault) in chains.items():
        if fault:
            report.fail("scan", f"chain {index} traced back from scan_out[{index}] stops at {fault}")
            good = False
        chain_flops = [c for c in cells if layout.components[c]["master"].startswith("SDFH")]
        lengths[index] = len(chain_flops)
        for flop in chain_flops:
            if flop in chain_of:
                report.fail("scan", f"{flop} is in chains {chain_of[flop]} and {index}")
                good = False
            chain_of[flop] = index

        # A first stage feeds only its own second stage, never a latch or a port
        for position, cell in enumerate(cells):
            if "stage1" not in cell:
                continue
            follower = cells[position + 1] if position + 1 < len(cells) else f"scan_out[{index}]"
            if follower != cell.replace("stage1", "stage2"):
                report.fail("scan", f"synchronizer stage {cell} shifts into {follower} in chain {index}")
                good = False

    total = sum(lengths.values())
    if good and total != scan:
        report.fail("scan", f"chains hold {total} of {scan} scan flip-flops")
        good = False
    if good:
        report.ok("scan", f"{SCAN_CHAINS} chains hold all {scan} scan flip-flops, "
                  f"{min(lengths.values())} to {max(lengths.values())} each, "
                  "every synchronizer first stage followed by its second")


def check_layers(layout, config, report):
    good = True
    if config.get("MIN_ROUTING_LAYER") != "M2" or config.get("MAX_ROUTING_LAYER") != "M7":
        report.fail("layers", f"routing layers {config.get('MIN_ROUTING_LAYER')} to "
                    f"{config.get('MAX_ROUTING_LAYER')}, expected M2 to M7")
        good = False
    dont_use = config.get("DONT_USE_CELLS", "").split()
    missing = [p for p in REQUIRED_DONT_USE if p not in dont_use]
    if missing:
        report.fail("layers", f"DONT_USE_CELLS lacks {' '.join(missing)}")
        good = False
    for name, pin in layout.pins.items():
        power = pin["use"] in ("POWER", "GROUND")
        for layer in pin["layers"]:
            if not power and layer not in SIGNAL_LAYERS:
                report.fail("layers", f"signal pin {name} on {layer}")
                good = False
            if power and layer != "M9":
                report.fail("layers", f"supply pin {name} on {layer}, expected M9")
                good = False
    for name, net in layout.nets.items():
        high = net["layers"] & set(POWER_LAYERS)
        if high:
            report.fail("layers", f"signal net {name} routed on {' '.join(sorted(high))}")
            good = False
    supplies = [n for n, p in layout.pins.items() if p["use"] in ("POWER", "GROUND")]
    if not supplies:
        report.fail("layers", "no supply pins in the DEF")
        good = False
    for name in supplies:
        if not set(POWER_LAYERS) <= layout.special_layers.get(name, set()):
            report.fail("layers", f"supply net {name} has no straps on both M8 and M9")
            good = False
    if good:
        report.ok("layers", "signals on M2 to M7, M8 and M9 for power only, supply pins on M9")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF at the start of placement, for utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run only these checks")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", LANE_MEMORY + ".lef", QUEUE_MEMORY + ".lef")] + args.lef
    missing = [path for path in lefs + [args.def_file, args.config] if not os.path.exists(path)]
    if missing:
        print(f"FAIL  inputs       missing {', '.join(missing)}")
        return 1

    config = read_config(args.config)
    sizes = read_lef_sizes(lefs)
    outputs = read_lef_outputs(lefs)
    layout = Layout(args.def_file)
    report = Report()
    checks = args.only or CHECKS

    if "outline" in checks:
        check_outline(layout, config, report)
    if "utilization" in checks:
        if args.start_def is None or not os.path.exists(args.start_def):
            report.fail("utilization", "no DEF from the start of placement (--start-def)")
        else:
            check_utilization(Layout(args.start_def), config, sizes, report, "start of placement")
        check_utilization(layout, config, sizes, report, "end of placement", judged=False)
    if "macros" in checks:
        check_macros(layout, config, sizes, report)
    if "keepouts" in checks:
        check_keepouts(layout, config, sizes, report)
    if "regions" in checks:
        check_regions(layout, config, report)
    if "pins" in checks:
        check_pins(layout, config, sizes, report)
    if "scan" in checks:
        check_scan(layout, outputs, report)
    if "layers" in checks:
        check_layers(layout, config, report)

    if report.failures:
        print(f"floorplan check FAILED: {', '.join(sorted(set(report.failures)))}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
