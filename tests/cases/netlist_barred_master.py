#!/usr/bin/env python3
# ===========================================================================
# netlist_barred_master.py  Netlist copy with one barred inverter
# ===========================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The first INVx1 becomes INVxp33, whose pins are the same
text, count = re.subn(r"^(\s*)INVx1_ASAP7_75t_R(\s)", r"\1INVxp33_ASAP7_75t_R\2", text, count=1, flags=re.M)
if count == 0:
    sys.exit(f"no INVx1_ASAP7_75t_R in {source}")
open(target, "w").write(text)
