#!/usr/bin/env python3
"""Copy of a lane GDS with an M3 box 20 nm past its south edge, for the outline check."""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
cell = layout.cell("sre_lane")
metal3 = layout.layer(30, 0)
cell.shapes(metal3).insert(db.DBox(10.0, -0.02, 10.2, 0.05))
layout.write(target)
