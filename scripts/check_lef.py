#!/usr/bin/env python3
# ===========================================================================
# check_lef.py  Block abstract against netlist, pin plan and outline
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

MACRO = "pasubio_rx"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Edge of each port, from the pin table of the specification
EDGE_RULES = [
    (r"phy_lane[0-3]_data\[\d+\]|lane_clk[0-3]|lane_rst_n[0-3]", "west"),
    (r"(pix|desc)_\w+(\[\d+\])?", "east"),
    (r".*", "south"),
]
EDGE_PINS = {"west": 168, "east": 198, "south": 153}

# Layer of each edge, as the pin script places them
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class Report:
    def __init__(self):
        self.faults = []

    def fault(self, message):
        self.faults.append(message)
        print(f"FAIL: {message}")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_outline(config_path):
    text = open(config_path).read()
    match = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        sys.exit(f"FAIL: no DIE_AREA in {config_path}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def read_ports(netlist_path, module):
    text = open(netlist_path).read()
    match = re.search(rf"^module {module}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: no module {module} in {netlist_path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(0), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
            else:
                ports[name] = DIRECTIONS[direction]
    if not ports:
        sys.exit(f"FAIL: module {module} in {netlist_path} has no ports")
    return ports


# The abstract is read by OpenROAD against the kit's technology LEF, so a
# layer or statement that the technology does not know fails here.
def read_abstract(openroad, tech_path, lef_path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lef_dump.tcl")
    env = dict(os.environ, LEF_TECH=tech_path, LEF_BLOCK=lef_path, LEF_MACRO=MACRO)
    try:
        run = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", script], env=env,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL: OpenROAD did not read the abstract: {error}")
    output = run.stdout + run.stderr
    problems = [line for line in output.splitlines() if re.search(r"\[(ERROR|WARNING)", line)]
    if run.returncode != 0 or problems:
        print("\n".join((problems or output.splitlines())[:10]))
        sys.exit(f"FAIL: OpenROAD did not read {lef_path} cleanly (exit {run.returncode})")

    abstract = {"pins": {}, "shapes": {}, "obstructions": {}}
    for line in output.splitlines():
        words = line.split()
        if words[:1] != ["DUMP"]:
            continue
        if words[1] == "size":
            abstract["size"] = (int(words[2]), int(words[3]))
            abstract["dbu"] = int(words[4])
        elif words[1] == "pin":
            abstract["pins"][words[2]] = (words[3], words[4])
        elif words[1] == "shape":
            box = db.Box(*(int(value) for value in words[4:8]))
            abstract["shapes"].setdefault(words[2], []).append((words[3], box))
        elif words[1] == "obstruction":
            abstract["obstructions"].setdefault(words[2], db.Region()).insert(db.Box(*(int(v) for v in words[3:7])))
        else:
            sys.exit(f"FAIL: unparsed line from the reader: {line}")
    if "size" not in abstract:
        sys.exit(f"FAIL: no macro {MACRO} read from {lef_path}")
    return abstract


# Statements of the macro ahead of its pins (CLASS, FOREIGN, ORIGIN, SIZE,
# SYMMETRY, SITE), as written
def read_macro_statements(lef_path):
    text = open(lef_path).read()
    match = re.search(rf"^MACRO {MACRO}\n(.*?)^\s*(?:PIN|OBS)\b", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: no macro {MACRO} in {lef_path}")
    statements = {}
    for line in match.group(1).splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            statements[words[0]] = " ".join(words[1:])
    return statements


def layer_spacing(tech_path):
    """Pitch or plain spacing of each layer, or the largest entry of its table."""
    plain, table, pitch = {}, {}, {}
    layer = None
    in_table = False
    for line in open(tech_path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^LAYER\s+(\S+)$", line)
        if match:
            layer, in_table = match.group(1), False
        elif layer and line.startswith("END"):
            layer = None
        elif layer and line.startswith("SPACINGTABLE"):
            in_table = True
        elif layer and in_table and line.startswith("WIDTH"):
            values = [float(value) for value in line.rstrip(";").split()[1:]]
            table[layer] = max([table.get(layer, 0.0)] + values[1:])
            in_table = not line.endswith(";")
        elif layer and re.match(r"^SPACING\s+[\d.]+\s*;$", line):
            plain[layer] = float(line.split()[1])
        elif layer and re.match(r"^PITCH\s+[\d.]+", line):
            pitch[layer] = float(line.split()[1])
    return {**table, **{name: max(value, pitch.get(name, 0.0)) for name, value in plain.items()}}


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def expected_edge(name):
    for pattern, edge in EDGE_RULES:
        if re.fullmatch(pattern, name):
            return edge
    return None


def shape_edges(box, width, height):
    edges = set()
    if box.left == 0:
        edges.add("west")
    if box.right == width:
        edges.add("east")
    if box.bottom == 0:
        edges.add("south")
    if box.top == height:
        edges.add("north")
    return edges


def check_outline(abstract, outline, report):
    dbu = abstract["dbu"]
    width, height = abstract["size"]
    expected = (round(outline[0] * dbu), round(outline[1] * dbu))
    print(f"outline   {width / dbu:g} x {height / dbu:g} um, layout {outline[0]:g} x {outline[1]:g} um")
    if (width, height) != expected:
        report.fault(f"outline {width / dbu:g} x {height / dbu:g} um, expected {outline[0]:g} x {outline[1]:g} um")


def check_signal_pins(abstract, ports, clocks, report):
    width, height = abstract["size"]
    signals = {name: kind for name, kind in abstract["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(ports) - set(signals)):
        report.fault(f"netlist port {name} has no pin in the abstract")
    for name in sorted(set(signals) - set(ports)):
        report.fault(f"pin {name} is not a port of the netlist")

    counts = {}
    for name in sorted(set(signals) & set(ports)):
        direction, use = signals[name]
        if direction != ports[name]:
            report.fault(f"pin {name} is {direction}, the netlist port is {ports[name]}")
        expected_use = "CLOCK" if name in clocks else "SIGNAL"
        if use != expected_use:
            report.fault(f"pin {name} has use {use}, expected {expected_use}")
        shapes = abstract["shapes"].get(name, [])
        if not shapes:
            report.fault(f"pin {name} has no shape")
            continue
        edge = expected_edge(name)
        layers = {layer for layer, _ in shapes}
        edges = set()
        for _, box in shapes:
            edges |= shape_edges(box, width, height)
        if edges != {edge}:
            found = ", ".join(sorted(edges)) or "no"
            report.fault(f"pin {name} on the {found} edge, expected {edge}")
        if layers != {EDGE_LAYERS[edge]}:
            report.fault(f"pin {name} on {' '.join(sorted(layers))}, expected {EDGE_LAYERS[edge]}")
        for _, box in shapes:
            if box.left < 0 or box.bottom < 0 or box.right > width or box.top > height:
                report.fault(f"pin {name} reaches outside the outline")
        for side in edges:
            for layer in layers:
                counts[(side, layer)] = counts.get((side, layer), 0) + 1

    for edge, pins in EDGE_PINS.items():
        found = sum(count for (side, _), count in counts.items() if side == edge)
        layers = ", ".join(f"{count} on {layer}" for (side, layer), count in sorted(counts.items()) if side == edge)
        print(f"{edge:<9} {found} pins ({layers or 'none'}), specification {pins}")
        if found != pins:
            report.fault(f"{found} pins on the {edge} edge, the specification has {pins}")


# Placement column of the pin table: lane 0 to the north, descriptor pins
# south of the pixel port, both core clocks at the middle of the south edge
def check_placement(abstract, report):
    dbu = abstract["dbu"]
    width = abstract["size"][0]

    def centre(pattern, axis):
        values = [(box.center().x if axis == "x" else box.center().y)
                  for name, shapes in abstract["shapes"].items() if re.fullmatch(pattern, name)
                  for _, box in shapes]
        return sum(values) / len(values) / dbu if values else None

    lanes = [centre(rf"phy_lane{lane}_data\[\d+\]|lane_clk{lane}|lane_rst_n{lane}", "y") for lane in range(4)]
    print("lanes     " + ", ".join(f"{lane} at y = {y:.1f}" for lane, y in enumerate(lanes) if y is not None))
    if None in lanes or lanes != sorted(lanes, reverse=True):
        report.fault("lane pins are not ordered from lane 0 in the north to lane 3 in the south")

    pixel, descriptor = centre(r"pix_\w+(\[\d+\])?", "y"), centre(r"desc_\w+(\[\d+\])?", "y")
    if pixel is None or descriptor is None or descriptor >= pixel:
        report.fault("descriptor pins are not south of the pixel port")

    clocks = [centre("core_clk", "x"), centre("ctl_clk", "x")]
    middle = width / 2 / dbu
    print(f"clocks    core_clk at x = {clocks[0] or 0:.2f}, ctl_clk at x = {clocks[1] or 0:.2f}, "
          f"middle {middle:.2f}")
    if None in clocks or max(abs(x - middle) for x in clocks) > 1.0:
        report.fault("core_clk and ctl_clk are not at the middle of the south edge")


def check_supplies(abstract, report):
    dbu = abstract["dbu"]
    width, height = abstract["size"]
    for name, use in SUPPLIES.items():
        if name not in abstract["pins"]:
            report.fault(f"no supply pin {name}")
            continue
        direction, found_use = abstract["pins"][name]
        if found_use != use:
            report.fault(f"supply pin {name} has use {found_use}, expected {use}")
        shapes = abstract["shapes"].get(name, [])
        layers = {layer for layer, _ in shapes}
        if layers != {SUPPLY_LAYER}:
            report.fault(f"supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}, expected {SUPPLY_LAYER}")
        span = min((box.height() for _, box in shapes), default=0) / dbu
        print(f"{name:<9} {len(shapes)} straps on {' '.join(sorted(layers)) or '-'}, use {found_use}, "
              f"shortest {span:g} um of {height / dbu:g}")


# Every layer is closed over the outline. An opening is allowed only
# around a pin of that layer, within one pitch (M9 within its widest
# spacing), where no wire fits beside the pin.
def check_obstructions(abstract, spacing, report):
    width, height = abstract["size"]
    dbu = abstract["dbu"]
    outline = db.Region(db.Box(0, 0, width, height))
    for layer in OBSTRUCTED_LAYERS + [SUPPLY_LAYER]:
        obstruction = abstract["obstructions"].get(layer, db.Region()).merged()
        pins = db.Region()
        for shapes in abstract["shapes"].values():
            for shape_layer, box in shapes:
                if shape_layer == layer:
                    pins.insert(box)
        pins.merge()
        if layer not in spacing:
            report.fault(f"no spacing rule for {layer} in the technology LEF")
            continue
        margin = round(spacing[layer] * dbu)
        open_area = outline - obstruction - pins
        stray = open_area - pins.sized(margin)
        outside = obstruction - outline
        covered = 100.0 * (outline.area() - open_area.area()) / outline.area()
        print(f"{layer:<9} {covered:.3f}% closed, {pins.count()} pin shapes, openings allowed within "
              f"{spacing[layer]:g} um of them")
        if not stray.is_empty():
            box = stray.bbox()
            report.fault(f"{layer} is open over the block ({stray.area() / dbu / dbu:.3f} um2, "
                         f"within {box.left / dbu:g} {box.bottom / dbu:g} {box.right / dbu:g} {box.top / dbu:g})")
        if not outside.is_empty():
            report.fault(f"{layer} obstruction reaches outside the outline")


# Another level of the block must drop into the same place, so its abstract
# must equal the reference in every pin shape, in the outline and in the
# obstructions.
def check_reference(abstract, statements, reference, reference_statements, report):
    dbu = abstract["dbu"]

    def shapes_text(shapes):
        return ", ".join(f"{layer} {box.left / dbu:g} {box.bottom / dbu:g} {box.right / dbu:g} {box.top / dbu:g}"
                         for layer, box in shapes)

    for keyword in sorted(set(statements) | set(reference_statements)):
        here = statements.get(keyword, "none")
        there = reference_statements.get(keyword, "none")
        if here != there:
            report.fault(f"{keyword} {here}, the reference has {there}")
    if (abstract["size"], dbu) != (reference["size"], reference["dbu"]):
        report.fault("outline or database units differ from the reference")

    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        report.fault(f"pin {name} of the reference is missing")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        report.fault(f"pin {name} is not in the reference")
    same = 0
    for name in sorted(set(abstract["pins"]) & set(reference["pins"])):
        if abstract["pins"][name] != reference["pins"][name]:
            report.fault(f"pin {name} is {' '.join(abstract['pins'][name])}, "
                         f"the reference has {' '.join(reference['pins'][name])}")
            continue
        shapes = sorted((layer, box.left, box.bottom, box.right, box.top)
                        for layer, box in abstract["shapes"].get(name, []))
        expected = sorted((layer, box.left, box.bottom, box.right, box.top)
                          for layer, box in reference["shapes"].get(name, []))
        if shapes != expected:
            report.fault(f"pin {name} shapes differ from the reference: "
                         f"{shapes_text(abstract['shapes'].get(name, []))} against "
                         f"{shapes_text(reference['shapes'].get(name, []))}")
            continue
        same += 1

    layers = sorted(abstract["obstructions"])
    if layers != sorted(reference["obstructions"]):
        report.fault(f"obstructions on {' '.join(layers)}, the reference has "
                     f"{' '.join(sorted(reference['obstructions']))}")
    for layer in sorted(set(layers) & set(reference["obstructions"])):
        if not (abstract["obstructions"][layer] ^ reference["obstructions"][layer]).is_empty():
            report.fault(f"{layer} obstruction differs from the reference")
    print(f"reference {same} of {len(reference['pins'])} pins equal, obstructions on {' '.join(layers)}, "
          f"{', '.join(f'{key} {value}' for key, value in sorted(statements.items()))}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="block abstract")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--config", required=True, help="layout settings with DIE_AREA")
    parser.add_argument("--clocks", nargs="*", default=[], help="ports that must have USE CLOCK")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reference", help="abstract of the base level, which this one must equal")
    args = parser.parse_args()

    for path in (args.lef, args.tech, args.netlist, args.config) + ((args.reference,) if args.reference else ()):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: cannot read {path}")

    report = Report()
    abstract = read_abstract(args.openroad, args.tech, args.lef)
    ports = read_ports(args.netlist, MACRO)
    spacing = layer_spacing(args.tech)

    print(f"abstract  {args.lef}")
    print(f"netlist   {len(ports)} ports, abstract {len(abstract['pins'])} pins")
    check_outline(abstract, read_outline(args.config), report)
    check_signal_pins(abstract, ports, set(args.clocks), report)
    check_placement(abstract, report)
    check_supplies(abstract, report)
    check_obstructions(abstract, spacing, report)
    if args.reference:
        print(f"reference {args.reference}")
        check_reference(abstract, read_macro_statements(args.lef),
                        read_abstract(args.openroad, args.tech, args.reference),
                        read_macro_statements(args.reference), report)

    if report.faults:
        print(f"FAIL: {len(report.faults)} faults in the abstract")
        sys.exit(1)
    print("PASS: abstract matches the netlist, the pin plan and the outline"
          + (", and equals the reference" if args.reference else ""))


if __name__ == "__main__":
    main()
