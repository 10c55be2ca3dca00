#!/usr/bin/env python3
# ===========================================================================
# abstract_lef.py  Obstructions and clock pins of the block abstract
# ===========================================================================

import argparse
import os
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

# Each routing layer is closed over the whole outline, pins included. The
# detailed router takes a block pin under its own obstruction as reachable
# from the edge, and in a routing trial it could not reach pins cut out of
# the obstruction, or reached them with spacing faults.
def obstruction_text(width, height):
    lines = ["  OBS"]
    for layer in ROUTING_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT 0 0 {width:g} {height:g} ;")
    lines.append("  END")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the router wrote it")
    parser.add_argument("--clocks", nargs="+", default=[], help="ports to mark USE CLOCK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.raw).read()
    width, height, _ = read_abstract(text)

    # Obstructions
    # The router's own section also covers the implant layers, and it can
    # stop short of the die where the block has no shapes near an edge.
    text, count = re.subn(r"^  OBS\n.*?^  END\n", lambda _: obstruction_text(width, height),
                          text, flags=re.M | re.S)
    if count != 1:
        fail(f"expected one OBS section in {args.raw}, found {count}")

    # Clock ports
    for name in args.clocks:
        text, count = re.subn(rf"(^  PIN {re.escape(name)}\n(?:.*\n)*?\s*USE )SIGNAL ;", r"\1CLOCK ;", text,
                              count=1, flags=re.M)
        if count != 1:
            fail(f"clock port {name} not found as a signal pin")

    # Written aside and renamed, because another level's check may be
    # reading this abstract as its reference while it is rebuilt.
    partial = f"{args.out}.partial"
    with open(partial, "w") as out:
        out.write(text)
    os.replace(partial, args.out)


if __name__ == "__main__":
    main()
