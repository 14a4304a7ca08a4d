#!/usr/bin/env python3
"""Altered copies of a base GDS, the inputs on which compare_layers.py is shown to fail or pass."""

import re
import sys
from pathlib import Path

import klayout.db as db

MOVE_UM = 5.0
MOVED_CELL = re.compile(r"sky130_fd_sc_hd__(inv|buf|nand2)_\d+$")


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


# One logic cell of the top, the lowest and then leftmost, moved right
def moved_cell(layout):
    top = layout.top_cell()
    candidates = [instance for instance in top.each_inst() if MOVED_CELL.match(instance.cell.name)]
    if not candidates:
        raise RuntimeError("no inverter, buffer or nand2 instance in the top cell")
    instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dcplx_trans.disp
    name = instance.property(1)
    instance.transform(db.DTrans(db.DVector(MOVE_UM, 0)))
    return f"moved {name} ({instance.cell.name}) from {before} by {MOVE_UM} um in x"


# A label added inside the buffer's own cell, so it shows at every instance
def changed_cell(layout):
    cell = layout.cell("sky130_fd_sc_hd__buf_12")
    if cell is None:
        raise RuntimeError("no sky130_fd_sc_hd__buf_12 cell")
    cell.shapes(layout.layer(67, 5)).insert(db.DText("EXTRA", 0.5, 0.5))
    count = sum(1 for instance in layout.top_cell().each_inst() if instance.cell_index == cell.cell_index())
    return f"added the label EXTRA on 67/5 (li1.label) in {cell.name}, placed {count} times"


# A met2 wire and a via2 cut in the top, clear of the other metal
def metal_only(layout):
    top = layout.top_cell()
    met2 = layout.layer(69, 20)
    via2 = layout.layer(69, 44)
    box = top.dbbox()
    corner = db.DPoint(box.left + 1.0, box.bottom + 1.0)
    wire = db.DBox(corner.x, corner.y, corner.x + 3.0, corner.y + 0.14)
    cut = db.DBox(corner.x, corner.y + 2.0, corner.x + 0.2, corner.y + 2.2)
    top.shapes(met2).insert(wire)
    top.shapes(via2).insert(cut)
    return f"added met2 {wire} and via2 {cut}"


# Every shape and text of met5.label taken out
def missing_layer(layout):
    index = layout.find_layer(72, 5)
    if index is None:
        raise RuntimeError("the base has no 72/5")
    layout.clear_layer(index)
    return "removed every shape and text on 72/5 (met5.label)"


# A box on a layer that the kit does not name
def unknown_layer(layout):
    top = layout.top_cell()
    top.shapes(layout.layer(200, 7)).insert(db.DBox(10, 10, 12, 12))
    return "added a box on 200/7"


CASES = {"moved_cell": moved_cell, "changed_cell": changed_cell, "metal_only": metal_only,
         "missing_layer": missing_layer, "unknown_layer": unknown_layer}


def main():
    base, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name, change in CASES.items():
        layout = load(base)
        print(f"{name}.gds: {change(layout)}", flush=True)
        layout.write(str(out / f"{name}.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
