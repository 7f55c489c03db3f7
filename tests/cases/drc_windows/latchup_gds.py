#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# latchup_gds.py  One NMOS device 40 um from its nearest tap
# ---------------------------------------------------------------------------
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("latchup")

# Device
top.shapes(layout.layer(11, 0)).insert(db.DBox(0.0, 0.0, 0.2, 0.2))
top.shapes(layout.layer(7, 0)).insert(db.DBox(0.08, -0.05, 0.12, 0.25))
top.shapes(layout.layer(12, 0)).insert(db.DBox(-0.05, -0.05, 0.25, 0.25))

# Substrate tap
top.shapes(layout.layer(11, 0)).insert(db.DBox(40.0, 0.0, 40.2, 0.2))
top.shapes(layout.layer(13, 0)).insert(db.DBox(39.95, -0.05, 40.25, 0.25))

layout.write(sys.argv[1])
