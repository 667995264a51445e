#!/usr/bin/env python3
"""Deliberate test bug: a small layout whose one inverter input carries a 100 um square Metal1
plate, an antenna ratio far above the limit, for the strict antenna check to catch. With
--diode an sg13g2_antennanp joins the plate on Metal1 too, and the check passes.

    python3 tests/faults/antenna_plate.py OUT.gds [--diode]
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
diode = "--diode" in sys.argv[2:]
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(cells)
top = layout.create_cell("antenna_plate")
um = layout.dbu


def box(x1, y1, x2, y2):
    return db.Box(int(round(x1 / um)), int(round(y1 / um)), int(round(x2 / um)), int(round(y2 / um)))


def place(name, x):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"no cell {name} in {cells}")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(int(round(x / um)), 0)))


metal1 = layout.layer(8, 0)
# the inverter's input A lies at x 0.31..0.625, y 1.52..1.85 (its LEF); a strip leaves it to the
# left at the same height, past the diode's place, and joins the plate
place("sg13g2_inv_1", 0.0)
top.shapes(metal1).insert(box(-6.0, 1.52, 0.4, 1.85))
top.shapes(metal1).insert(box(-106.0, -50.0, -6.0, 50.0))
if diode:
    # the diode's pin A runs upright at x 0.38..0.63, y 1.13..2.68 of the cell, under the strip
    place("sg13g2_antennanp", -4.0)

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
print(f"antenna_plate: wrote {out}{' with a diode' if diode else ''}")
