#!/usr/bin/env python3
# ===========================================================================
# lef_pin_moved.py  Abstract copy with pix_valid moved
# ===========================================================================

import re
import sys

source, target = sys.argv[1:3]
along = float(sys.argv[3]) if len(sys.argv) > 3 else None
text = open(source).read()
width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M).group(1))


# Mirrored in x, so the pin keeps its layer and height but leaves the east
# edge. With a distance given, it stays on the east edge and moves north by
# that much, which only a comparison with another abstract can see.
def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    if along is not None:
        return f"RECT {x0:g} {y0 + along:g} {x1:g} {y1 + along:g} ;"
    return f"RECT {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;"


pin = re.search(r"^  PIN pix_valid\n.*?^  END pix_valid\n", text, re.M | re.S)
moved = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", move, pin.group(0))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
