#!/usr/bin/env python3

import os
import sys

import klayout.db as db

SITE = 216  # one ASAP7 site of 0.054 um at 0.25 nm
HEIGHT = 1080
WELL_PIN = (1, 251)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
V2 = (25, 0)
M3 = (30, 0)
PLACEMENT_BLOCKAGE = (31, 0)


def build(moved=False, wired=False, stacked=False, relabelled=False, blocked=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("layer_cases")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")

    def shapes(target, layer):
        return target.shapes(layout.layer(*layer))

    # CELL
    for row in range(4):
        shapes(cell, FIN).insert(db.Box(0, 108 + 216 * row, 3 * SITE, 124 + 216 * row))
    shapes(cell, GATE).insert(db.Box(SITE - 32, 0, SITE + 32, HEIGHT))
    shapes(cell, GATE).insert(db.Box(2 * SITE - 32, 0, 2 * SITE + 32, HEIGHT))
    shapes(cell, ACTIVE).insert(db.Box(80, 160, 3 * SITE - 80, HEIGHT - 160))
    shapes(cell, M1).insert(db.Box(SITE - 36, 200, SITE + 36, HEIGHT - 200))
    shapes(cell, M1_PIN).insert(db.Text("A", db.Trans(db.Vector(SITE, HEIGHT // 2))))
    shapes(cell, WELL_PIN).insert(db.Text("VSS" if relabelled else "VDD", db.Trans(db.Vector(SITE, HEIGHT - 40))))

    # PLACEMENT
    for index in range(4):
        x = 4 * SITE * index + (SITE if moved and index == 2 else 0)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, 0))))

    # ROUTING
    shapes(top, M2).insert(db.Box(SITE - 36, 500, 13 * SITE + 36, 580))
    shapes(top, V1).insert(db.Box(SITE - 36, 500, SITE + 36, 580))
    shapes(top, V1).insert(db.Box(13 * SITE - 36, 500, 13 * SITE + 36, 580))
    if wired:
        shapes(top, M2).insert(db.Box(5 * SITE - 36, 800, 9 * SITE + 36, 880))
        shapes(top, V1).insert(db.Box(5 * SITE - 36, 800, 5 * SITE + 36, 880))
    if stacked:
        shapes(top, V2).insert(db.Box(9 * SITE - 36, 800, 9 * SITE + 36, 880))
        shapes(top, M3).insert(db.Box(9 * SITE - 36, 700, 9 * SITE + 36, 2000))
    if blocked:
        shapes(top, PLACEMENT_BLOCKAGE).insert(db.Box(0, 0, 16 * SITE, HEIGHT))
    return layout


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
build().write(os.path.join(folder, "base.gds"))
build().write(os.path.join(folder, "same.gds"))
build(moved=True).write(os.path.join(folder, "moved.gds"))
build(wired=True).write(os.path.join(folder, "wired.gds"))
build(stacked=True).write(os.path.join(folder, "stacked.gds"))
build(relabelled=True).write(os.path.join(folder, "relabelled.gds"))
build(blocked=True).write(os.path.join(folder, "blocked.gds"))

# BROKEN INPUTS
with open(os.path.join(folder, "base.gds"), "rb") as handle:
    data = handle.read()
with open(os.path.join(folder, "truncated.gds"), "wb") as handle:
    handle.write(data[: len(data) // 2])
with open(os.path.join(folder, "not_gds.gds"), "w") as handle:
    handle.write("VERSION 5.8 ;\n")
