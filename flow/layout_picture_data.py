# ==========================================================================
# layout_picture_data.py
# Outline, macros, cell density, pins and clock nets of a database
# ==========================================================================

# Run by OpenROAD's Python, which takes no arguments:
#   PICTURE_DB=X.odb PICTURE_DATA=X.json openroad -python -no_init -exit layout_picture_data.py
# PICTURE_CLOCK_LEVELS (3) is the number of clock tree levels kept.
import json
import os
import re
import sys

import odb

database = os.environ.get("PICTURE_DB", "")
output = os.environ.get("PICTURE_DATA", "")
if not database or not output or not os.path.isfile(database):
    print(f"FAIL  picture data: no database at PICTURE_DB ({database}), or no PICTURE_DATA given")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return round(value / dbu, 3)


def box(rect):
    return [microns(rect.xMin()), microns(rect.yMin()), microns(rect.xMax()), microns(rect.yMax())]


def centre(rect):
    return [microns((rect.xMin() + rect.xMax()) / 2), microns((rect.yMin() + rect.yMax()) / 2)]


die = block.getDieArea()
core = block.getCoreArea()

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Short names as in scripts/check_floorplan.tcl: the wrapper names the role
# of a 64x256 bank and the master names the others
roles = {
    "fakeram_256x128": "lb",
    "fakeram_256x64": "src",
    "fakeram7_128x64": "base",
}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "BLOCK":
        continue
    name = inst.getName().replace("\\", "")
    label = name
    found = re.search(r"\[([0-9]+)\]\.u_([a-z]+)/[^/]+$", name)
    if found:
        role = roles.get(master.getName(), found.group(2))
        label = role + found.group(1)
    macros.append({"name": name, "label": label, "master": master.getName(), "box": box(inst.getBBox())})

# --------------------------------------------------------------------------
# Cell density
# --------------------------------------------------------------------------

# Fill and taps cover the rows evenly, so only logic is counted, by the bin
# of each cell's centre
bin_size = 2.0
columns = int(microns(die.xMax() - die.xMin()) / bin_size) + 1
rows = int(microns(die.yMax() - die.yMin()) / bin_size) + 1
area = [0.0] * (columns * rows)
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("BLOCK", "CORE_SPACER", "CORE_WELLTAP") or not inst.isPlaced():
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    rect = inst.getBBox()
    x, y = centre(rect)
    column = min(columns - 1, max(0, int((x - microns(die.xMin())) / bin_size)))
    row = min(rows - 1, max(0, int((y - microns(die.yMin())) / bin_size)))
    area[row * columns + column] += microns(rect.xMax() - rect.xMin()) * microns(rect.yMax() - rect.yMin())
    cells += 1
density = [round(value / (bin_size * bin_size), 3) for value in area]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            distances = {
                "west": shape.xMin() - die.xMin(),
                "east": die.xMax() - shape.xMax(),
                "south": shape.yMin() - die.yMin(),
                "north": die.yMax() - shape.yMax(),
            }
            side = min(distances, key=distances.get)
            pins.append({"name": bterm.getName(), "side": side, "box": box(shape)})

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------

# The top levels of each tree, from the port through buffers, inverters and
# clock gates. A level ends where a net branches, so a chain of buffers
# stays in its level. Flops end the tree, so a database without one shows
# only the nets from the ports to the clock gates.
def tree_cell(master):
    if master.getName().startswith("ICG"):
        return True
    inputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "INPUT"]
    return not master.isSequential() and master.getType() != "BLOCK" and len(inputs) == 1


clock_levels = int(os.environ.get("PICTURE_CLOCK_LEVELS", "3"))
clock_nets = []
for port in ("clk", "reg_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        continue
    start = centre(bterm.getBPins()[0].getBoxes()[0])
    pending = [(bterm.getNet(), start, 1)]
    while pending:
        net, source, level = pending.pop()
        loads = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.getIoType() == "INPUT" and tree_cell(iterm.getInst().getMaster())]
        if not loads:
            continue
        targets = [centre(inst.getBBox()) for inst in loads]
        clock_nets.append({"port": port, "level": level, "from": source, "to": targets})
        following = level + 1 if len(loads) > 1 else level
        if following > clock_levels:
            continue
        for inst, target in zip(loads, targets):
            for pin in inst.getITerms():
                if pin.getIoType() == "OUTPUT" and pin.getNet() is not None:
                    pending.append((pin.getNet(), target, following))

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

data = {
    "design": block.getName(),
    "database": os.path.abspath(database),
    "die": box(die),
    "core": box(core),
    "macros": macros,
    "cells": cells,
    "density": {"bin": bin_size, "columns": columns, "rows": rows, "values": density},
    "pins": pins,
    "clock": clock_nets,
}
with open(output, "w") as handle:
    json.dump(data, handle)
print(f"picture data: {len(macros)} macros, {cells} cells, {len(pins)} pin shapes, "
      f"{len(clock_nets)} clock nets to {output}")
