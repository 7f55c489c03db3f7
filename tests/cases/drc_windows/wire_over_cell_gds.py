#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wire_over_cell_gds.py  Two M1 wires 10 nm apart beside a kit cell
# ---------------------------------------------------------------------------
import sys

import klayout.db as db

kit = db.Layout()
kit.read(sys.argv[1])

layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("wire_over_cell")

# Cell
inverter = layout.create_cell("INVx1_ASAP7_75t_R")
inverter.copy_tree(kit.cell("INVx1_ASAP7_75t_R"))
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))

# Wires above its top edge, which the cell alone does not draw
metal1 = layout.layer(19, 0)
top.shapes(metal1).insert(db.DBox(0.0, 0.35, 1.0, 0.386))
top.shapes(metal1).insert(db.DBox(0.0, 0.396, 1.0, 0.432))

layout.write(sys.argv[2])
