#!/usr/bin/env python3

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("banned_cells")
nand = layout.create_cell("NAND2xp5_ASAP7_75t_R")
filler = layout.create_cell("FILLERxp5_ASAP7_75t_R")
half_adder = layout.create_cell("HAxp5_ASAP7_75t_L")
inverter = layout.create_cell("INVx2_ASAP7_75t_L")
group = layout.create_cell("group")
layer = layout.layer(1, 0)
for cell in (nand, filler, half_adder, inverter):
    cell.shapes(layer).insert(db.Box(0, 0, 216, 270))

group.insert(db.CellInstArray(half_adder.cell_index(), db.Trans()))
group.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(500, 0))))
top.insert(db.CellInstArray(nand.cell_index(), db.Trans(), db.Vector(1000, 0), db.Vector(0, 1000), 2, 3))
top.insert(db.CellInstArray(filler.cell_index(), db.Trans(db.Vector(5000, 0))))
top.insert(db.CellInstArray(group.cell_index(), db.Trans(db.Vector(0, 5000))))
top.insert(db.CellInstArray(group.cell_index(), db.Trans(db.Vector(2000, 5000))))
layout.write(sys.argv[1])
