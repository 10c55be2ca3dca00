#!/usr/bin/env python3
# ===========================================================================
# abstract_lef.py  Obstructions and clock pins of the block abstract
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DBU = 1000


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

# The signal pins have minimum width, so a layer's plain spacing applies to
# them. The supply straps on M9 are wide and run the full height, and that
# layer has only a table, so its largest entry applies.
def layer_spacing(tech_path):
    """Spacing kept around a pin on each routing layer, in microns."""
    plain, table = {}, {}
    layer = None
    in_table = False
    for line in open(tech_path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^LAYER\s+(\S+)$", line)
        if match:
            layer, in_table = match.group(1), False
            continue
        if layer not in ROUTING_LAYERS:
            continue
        if line.startswith("END"):
            layer = None
        elif line.startswith("SPACINGTABLE"):
            in_table = True
        elif in_table and line.startswith("WIDTH"):
            values = [float(value) for value in line.rstrip(";").split()[1:]]
            table[layer] = max([table.get(layer, 0.0)] + values[1:])
            in_table = not line.endswith(";")
        elif re.match(r"^SPACING\s+[\d.]+\s*;$", line):
            plain[layer] = float(line.split()[1])
    spacing = {**table, **plain}
    missing = [name for name in ROUTING_LAYERS if name not in spacing]
    if missing:
        fail(f"no spacing rule for {' '.join(missing)} in {tech_path}")
    return spacing


def read_abstract(text):
    """Outline and the pin shapes of each layer."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    shapes = {name: db.Region() for name in ROUTING_LAYERS}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer not in shapes:
                    fail(f"pin {pin.group(1)} has a shape on {layer}")
                box = [round(float(value) * DBU) for value in words[1:5]]
                shapes[layer].insert(db.Box(*box))
            elif words[:1] == ["POLYGON"]:
                fail(f"pin {pin.group(1)} has a polygon, which this step does not cut out")
    return width, height, shapes


# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

# Each layer is closed over the whole outline, less its pins and their
# spacing, so the chip can reach a pin but never route over the block.
def obstruction_boxes(width, height, pins, spacing):
    outline = db.Region(db.Box(0, 0, round(width * DBU), round(height * DBU)))
    margin = round(spacing * DBU)
    cut = pins.sized(margin) & outline
    region = (outline - cut).merged()
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        boxes = []
        for polygon in region.each():
            for piece in polygon.decompose_trapezoids(mode):
                if not piece.is_box():
                    fail("an obstruction piece is not a rectangle")
                boxes.append(piece.bbox())
        if best is None or len(boxes) < len(best):
            best = boxes
    return sorted(best, key=lambda box: (box.bottom, box.left))


def obstruction_text(width, height, shapes, spacing):
    lines = ["  OBS"]
    for layer in ROUTING_LAYERS:
        boxes = obstruction_boxes(width, height, shapes[layer], spacing[layer])
        print(f"{layer}: {len(boxes)} obstruction rectangles, openings of {spacing[layer]:g} um around "
              f"{shapes[layer].count()} pin shapes")
        lines.append(f"    LAYER {layer} ;")
        for box in boxes:
            coords = " ".join(f"{value / DBU:g}" for value in (box.left, box.bottom, box.right, box.top))
            lines.append(f"      RECT {coords} ;")
    lines.append("  END")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the router wrote it")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--clocks", nargs="+", default=[], help="ports to mark USE CLOCK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.raw).read()
    spacing = layer_spacing(args.tech)
    width, height, shapes = read_abstract(text)

    # Obstructions
    # The router's own section closes the pins too and covers implant
    # layers, so it is replaced as a whole.
    text, count = re.subn(r"^  OBS\n.*?^  END\n", lambda _: obstruction_text(width, height, shapes, spacing),
                          text, flags=re.M | re.S)
    if count != 1:
        fail(f"expected one OBS section in {args.raw}, found {count}")

    # Clock ports
    for name in args.clocks:
        text, count = re.subn(rf"(^  PIN {re.escape(name)}\n(?:.*\n)*?\s*USE )SIGNAL ;", r"\1CLOCK ;", text,
                              count=1, flags=re.M)
        if count != 1:
            fail(f"clock port {name} not found as a signal pin")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
