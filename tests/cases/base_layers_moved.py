#!/usr/bin/env python3
# ============================================================================
# base_layers_moved.py  GDS copy with one standard cell moved
# ============================================================================

# Writes a copy of a chip GDS in which the lowest, leftmost placement of one
# standard cell master is moved along the row, a bad input for
# scripts/check_base_layers.py. Run with a Python that has the klayout module.

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", default="tringa_chip")
parser.add_argument("--master", default="sg13g2_nand2_1")
parser.add_argument("--shift-um", type=float, default=2.88)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
if not layout.has_cell(arguments.top) or not layout.has_cell(arguments.master):
    print(f"base_layers_moved: {arguments.input} lacks cell {arguments.top} or {arguments.master}")
    sys.exit(1)
top = layout.cell(arguments.top)
master = layout.cell(arguments.master)

# Lowest, then leftmost placement of the master in the top cell
chosen = None
for instance in top.each_inst():
    if instance.cell_index != master.cell_index() or instance.is_regular_array():
        continue
    origin = instance.trans.disp
    if chosen is None or (origin.y, origin.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
        chosen = instance
if chosen is None:
    print(f"base_layers_moved: {arguments.master} is not placed in {arguments.top}")
    sys.exit(1)

before = chosen.trans.disp
shift = db.Vector(int(round(arguments.shift_um / layout.dbu)), 0)
chosen.transform(db.Trans(shift))
print(f"base_layers_moved: {arguments.master} at ({before.x * layout.dbu:.2f}, {before.y * layout.dbu:.2f}) "
      f"moved by {arguments.shift_um:g} um in x")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(arguments.output, save)
