#!/usr/bin/env python3
# ===========================================================================
# netlist_latch_bypassed.py  Netlist copy with one lockup latch bypassed
# ===========================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The first lockup latch's input is wired past it to the cells that it drives
latch = re.search(r"^\s*DLLx1\w*\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
data = re.search(r"\.D\(([^()]+)\)", latch.group(2)).group(1)
output = re.search(r"\.Q\(([^()]+)\)", latch.group(2)).group(1)
text, count = re.subn(rf"\.(?!Q\()(\w+)\({re.escape(output)}\)", rf".\1({data})", text)
if count == 0:
    sys.exit(f"latch {latch.group(1)} drives nothing")
open(target, "w").write(text)
