#!/usr/bin/env python3
"""Edited copies of a GDS for the mask list's self-test.

usage: mask_bad_inputs.py OUT_DIR BASE.gds CELLS.lef
"""

import os
import re
import sys

import klayout.db as db

M2 = (20, 0)
V0 = (18, 0)


def site_width(path):
    with open(path) as stream:
        match = re.search(r"^SITE \S+.*?SIZE ([\d.]+) BY", stream.read(), re.S | re.M)
    if not match:
        sys.exit(f"mask_bad_inputs.py: no site in {path}")
    return float(match.group(1))


def write(layout, path):
    layout.write(path)
    print(f"mask_bad_inputs.py: wrote {path}", flush=True)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    out, base, lef = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    layout = db.Layout()
    layout.read(base)
    top = layout.top_cell()
    step = round(site_width(lef) / layout.dbu)
    centre = top.bbox().center()

    # Move one inverter by one site
    inverter = next((inst for inst in top.each_inst() if inst.cell.name.startswith("INVx")), None)
    if inverter is None:
        sys.exit(f"mask_bad_inputs.py: no inverter in the top cell of {base}")
    print(f"mask_bad_inputs.py: moving {inverter.cell.name} at {inverter.trans} by {step} units")
    inverter.transform(db.Trans(step, 0))
    write(layout, f"{out}/cell_moved.gds")
    inverter.transform(db.Trans(-step, 0))

    # Add one M2 wire, then one V0 cut, each in the middle of the block
    for name, (layer, datatype), box in (("m2_added", M2, db.Box(0, 0, 4000, 72)),
                                         ("v0_added", V0, db.Box(0, 0, 72, 72))):
        shapes = top.shapes(layout.layer(layer, datatype))
        shape = shapes.insert(box.moved(centre.x, centre.y))
        write(layout, f"{out}/{name}.gds")
        shapes.erase(shape)


if __name__ == "__main__":
    main()
