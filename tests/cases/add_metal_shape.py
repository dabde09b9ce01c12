#!/usr/bin/env python3
# ============================================================================
# add_metal_shape.py         Bad input for readback_markers.py
# ============================================================================
"""Write a copy of a GDS with one extra M2 rectangle (GDS 20/0).

Usage: add_metal_shape.py IN.gds OUT.gds X1 Y1 X2 Y2   (um, top cell)

Placed inside the gap that a router marker names, the rectangle breaks the
M2 width and spacing rules there, so that readback_markers.py must find a
deck marker at that place.
"""

import sys

import klayout.db as kdb

if len(sys.argv) != 7:
    sys.exit("usage: add_metal_shape.py IN.gds OUT.gds X1 Y1 X2 Y2")
layout = kdb.Layout()
layout.read(sys.argv[1])
x1, y1, x2, y2 = (float(value) for value in sys.argv[3:7])
layout.top_cell().shapes(layout.layer(20, 0)).insert(kdb.DBox(x1, y1, x2, y2))
layout.write(sys.argv[2])
