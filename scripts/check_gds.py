#!/usr/bin/env python3
# ===========================================================================
# check_gds.py  Merged layout against outline, memories and pin labels
# ===========================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

TOP = "pasubio_rx"
MEMORIES = {"fakeregfile_64x64": 8, "fakeram_256x64": 1}

# Label layers of the platform's GDS map (layer number, text datatype)
LABEL_LAYERS = {"M4": (40, 2), "M5": (50, 2), "M9": (90, 2)}
EDGE_LAYERS = [
    (r"phy_lane[0-3]_data\[\d+\]|lane_clk[0-3]|lane_rst_n[0-3]|(pix|desc)_\w+(\[\d+\])?", "M4"),
    (r"VDD|VSS", "M9"),
    (r".*", "M5"),
]


def read_outline(config_path):
    text = open(config_path).read()
    match = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        sys.exit(f"FAIL: no DIE_AREA in {config_path}")
    return tuple(float(value) for value in match.groups())


def read_ports(netlist_path):
    text = open(netlist_path).read()
    match = re.search(rf"^module {TOP}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL: no module {TOP} in {netlist_path}")
    ports = set()
    for msb, lsb, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                      match.group(0), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--config", required=True, help="layout settings with DIE_AREA")
    args = parser.parse_args()
    for path in (args.gds, args.netlist, args.config):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: cannot read {path}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL: cannot read {args.gds}: {error}")
    faults = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds       {args.gds}, top cells {' '.join(tops)}")
    if tops != [TOP]:
        sys.exit(f"FAIL: top cells {' '.join(tops) or 'none'}, expected {TOP} alone")
    top = layout.top_cell()
    box = top.dbbox()
    outline = read_outline(args.config)
    print(f"extent    {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}, "
          f"die {' '.join(f'{value:g}' for value in outline)}")
    if abs(box.left - outline[0]) > 1e-3 or abs(box.bottom - outline[1]) > 1e-3 \
            or abs(box.right - outline[2]) > 1e-3 or abs(box.top - outline[3]) > 1e-3:
        faults.append("the layout's extent is not the die")

    # Memories are the kit's abstract views, placed as empty cells
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for memory, count in MEMORIES.items():
        cell = layout.cell(memory)
        state = "missing" if cell is None else ("empty" if cell.is_empty() else "with layout")
        print(f"memory    {memory}: {placed[memory]} placed, cell {state}")
        if placed[memory] != count:
            faults.append(f"{placed[memory]} instances of {memory}, expected {count}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in MEMORIES)
    print(f"cells     {len(placed)} masters, {sum(placed.values())} instances in the top; "
          f"empty masters besides the memories: {' '.join(empty) or 'none'}")
    if empty:
        faults.append(f"cells without layout: {' '.join(empty)}")

    # Pin labels, each on its edge's layer
    labels = collections.defaultdict(set)
    for layer, (number, datatype) in LABEL_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text.string].add(layer)
    expected = read_ports(args.netlist) | {"VDD", "VSS"}
    for name in sorted(expected):
        layer = next(layer for pattern, layer in EDGE_LAYERS if re.fullmatch(pattern, name))
        if layer not in labels.get(name, set()):
            faults.append(f"no {layer} label for port {name}")
    stray = sorted(set(labels) - expected)
    if stray:
        faults.append(f"labels that are no port: {' '.join(stray[:5])}")
    print(f"labels    {sum(len(layers) for layers in labels.values())} pin labels for {len(expected)} ports")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults in the layout")
        sys.exit(1)
    print("PASS: one top cell on the die, nine abstract memories, every port labelled")


if __name__ == "__main__":
    main()
