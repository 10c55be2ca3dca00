#!/usr/bin/env python3
# ===========================================================================
# picture_units.py  Floorplan picture of a routed DEF by unit
# ===========================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ===========================================================================
# Units and flow cells
# ===========================================================================

# Legend order, label and fill. Each lane FIFO takes a light shade of its
# own lane's color, so that a band reads as one lane.
GROUPS = [
    ("lane0",    "lane 0",                   "#1f5fc4"),
    ("fifo0",    "lane 0 FIFO",              "#8fb8f0"),
    ("lane1",    "lane 1",                   "#1d8a3a"),
    ("fifo1",    "lane 1 FIFO",              "#98dca0"),
    ("lane2",    "lane 2",                   "#b8262e"),
    ("fifo2",    "lane 2 FIFO",              "#f2a0a4"),
    ("lane3",    "lane 3",                   "#7a3fb0"),
    ("fifo3",    "lane 3 FIFO",              "#cdb0ea"),
    ("deskew",   "deskew",                   "#f08a00"),
    ("parser",   "parser",                   "#f2d21c"),
    ("pix_fifo", "pixel FIFO",               "#12b5c8"),
    ("region",   "region tracker",           "#8a5a2b"),
    ("queue",    "descriptor queue",         "#e05fc0"),
    ("regs",     "registers",                "#7f9a10"),
    ("events",   "event counters",           "#d9b98a"),
    ("resets",   "reset synchronizers",      "#ff0000"),
    ("clock",    "clock tree",               "#000000"),
    ("hold",     "hold buffers",             "#505050"),
    ("repair",   "repair and port buffers",  "#9a9a9a"),
    ("scan",     "scan lockups and buffers", "#00e0a0"),
    ("unknown",  "not assigned",             "#ff00ff"),
]

# Instance names of the flat netlist. Flip-flops, memories and tie cells
# keep the unit's hierarchical prefix, while synthesis numbers the gates
# and timing repair names the gates that it rebuilds remapN.
UNIT_NAME = re.compile(r"u_(lane\d|fifo\d|deskew|parser|pix_fifo|region|queue|regs|events|rst_\w+?)\.")
FLOW_NAMES = [
    (re.compile(r"clkbuf_"),                                           "clock"),
    (re.compile(r"hold\d+$"),                                          "hold"),
    (re.compile(r"(rebuffer|load_slew|input|output|split|wire)\d+$"),  "repair"),
    (re.compile(r"scan_(lockup|in_buffer|out_buffer)_"),               "scan"),
]
GATE_NAME = re.compile(r"(_\d+_|remap\d+)$")
PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Gates take the unit of their neighbors. Nets wider than this (enables,
# resets, scan_en) join unrelated logic, so they are used last.
FANOUT_LIMIT = 16

# Fill patterns of the viewer, and legend rows in pixels
SOLID = 0
HOLLOW = 1
HATCHED = 6
LEGEND_PITCH = 15

# ===========================================================================
# LEF and DEF
# ===========================================================================


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes, blocks


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no routed DEF at {path}")
    per_micron = 1000
    die = None
    components = {}
    nets = []
    with open(path) as layout:
        lines = iter(layout)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                for text in statements(lines, "END COMPONENTS"):
                    match = COMPONENT.match(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
            elif line.startswith("NETS"):
                members = None
                for line in lines:
                    if line.startswith("END NETS"):
                        break
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        members = []
                        nets.append(members)
                        words = stripped.split(None, 2)
                        stripped = words[2] if len(words) > 2 else ""
                    if members is None:
                        continue
                    head = stripped.split("+", 1)[0].split(";", 1)[0]
                    members.extend(name for name, _ in CONNECTION.findall(head) if name != "PIN")
                    if "+" in stripped or ";" in stripped:
                        members = None
    if die is None:
        sys.exit(f"FAIL: no DIEAREA in {path}")
    return per_micron, die, components, nets


# ===========================================================================
# Classification
# ===========================================================================


def named_group(name):
    match = UNIT_NAME.match(name)
    if match:
        unit = match.group(1)
        return "resets" if unit.startswith("rst_") else unit
    for pattern, group in FLOW_NAMES:
        if pattern.match(name):
            return group
    return None


def spread(groups, units, nets, limit):
    cell_nets = collections.defaultdict(list)
    for members in nets:
        cells = [name for name in members if name in groups]
        if len(cells) < 2 or len(cells) > limit:
            continue
        if any(groups[name] == "clock" for name in cells):
            continue
        for name in cells:
            cell_nets[name].append(cells)

    while True:
        found = {}
        for name, joined in cell_nets.items():
            if name in units:
                continue
            votes = collections.Counter(units[other] for cells in joined for other in cells if other in units)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            return
        units.update(found)


def classify(components, nets):
    groups = {}
    for name, (master, _, _, _) in components.items():
        if not PHYSICAL_MASTER.match(master):
            groups[name] = named_group(name)

    # Buffers pass a unit on but keep their own color. A gate that drives
    # only wide nets gets its unit in a second pass over every net.
    units = {name: group for name, group in groups.items()
             if group and group not in ("clock", "hold", "repair", "scan")}
    spread(groups, units, nets, FANOUT_LIMIT)
    spread(groups, units, nets, len(groups))

    inferred = 0
    for name, group in groups.items():
        if group is None and GATE_NAME.fullmatch(name) and name in units:
            groups[name] = units[name]
            inferred += 1
        elif group is None:
            groups[name] = "unknown"
    return groups, inferred


# ===========================================================================
# Picture
# ===========================================================================


def cell_box(component, sizes, per_micron):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * per_micron), y + round(height * per_micron))


def add_layer(view, layout, index, fill, frame, pattern, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layout.layer(index, 0)


def label_text(label, x, y):
    text = db.Text(label, db.Trans(x, y))
    text.valign = db.VAlign.VAlignCenter
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=420)
    args = parser.parse_args()

    sizes, blocks = read_lef(args.lef)
    per_micron, die, components, nets = read_def(args.def_path)
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"FAIL: no LEF size for {', '.join(missing)}")
    groups, inferred = classify(components, nets)

    counts = collections.Counter(groups.values())
    memories = {name for name in groups if components[name][0] in blocks}
    print(f"{args.def_path}: {len(groups)} cells, {inferred} gates placed in a unit by their nets, "
          f"{len(memories)} memories")
    for key, label, _ in GROUPS:
        if counts[key]:
            print(f"  {key:10s} {counts[key]:7d}")
    if len(memories) == 0:
        sys.exit("FAIL: no memory in the layout")

    layout = db.Layout()
    layout.dbu = 1.0 / per_micron
    top = layout.create_cell("units")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    # Cells by group
    layers = {}
    for index, (key, _, fill) in enumerate(GROUPS):
        layers[key] = add_layer(view, layout, index + 1, fill, fill, SOLID, 0)
    for name, group in groups.items():
        if name not in memories:
            top.shapes(layers[group]).insert(cell_box(components[name], sizes, per_micron))

    # Memories, hatched in their unit's color
    memory_layers = {}
    for index, (key, _, fill) in enumerate(GROUPS):
        memory_layers[key] = add_layer(view, layout, 100 + index, fill, "#000000", HATCHED, 1)
    for name in memories:
        top.shapes(memory_layers[groups[name]]).insert(cell_box(components[name], sizes, per_micron))

    # Die outline
    die_box = db.Box(*die)
    outline = add_layer(view, layout, 200, "#000000", "#000000", HOLLOW, 1)
    top.shapes(outline).insert(die_box)

    # Legend below the die, title above
    pitch = round(die_box.width() / args.width * LEGEND_PITCH)
    swatch = round(pitch * 0.7)
    shown = [(layers[key], label) for key, label, _ in GROUPS if counts[key]]
    shown.append((add_layer(view, layout, 201, "#000000", "#000000", HATCHED, 1), "memory"))
    rows = (len(shown) + 1) // 2
    labels = add_layer(view, layout, 202, "#000000", "#000000", HOLLOW, 0)
    for index, (layer, label) in enumerate(shown):
        x = die_box.left + (index // rows) * round(die_box.width() * 0.46)
        y = die_box.bottom - pitch - (index % rows) * pitch
        top.shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        top.shapes(labels).insert(label_text(label, x + swatch + pitch // 3, y))
    if args.title:
        top.shapes(labels).insert(label_text(args.title, die_box.left, die_box.top + pitch))

    frame = db.Box(die_box.left - pitch // 2, die_box.bottom - (rows + 1) * pitch,
                   die_box.right + pitch // 2, die_box.top + 2 * pitch)
    height = round(args.width * frame.height() / frame.width())
    view.max_hier()
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)

if __name__ == "__main__":
    main()
