#!/usr/bin/env python3
# ===========================================================================
# gds_no_memories.py  Layout on the die with its memories lost
# ===========================================================================

import re
import sys

import klayout.db as db

config, target = sys.argv[1:3]
area = re.search(r"^export DIE_AREA\s*=\s*(.*)$", open(config).read(), re.M).group(1).split()
x0, y0, x1, y1 = (float(value) for value in area)

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("pasubio_rx")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(x0, y0, x1, y1))
layout.write(target)
