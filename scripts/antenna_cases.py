#!/usr/bin/env python3
"""Write small layouts that the strict antenna check must judge, one GDS a case.

Each case is an sg13g2_inv_1 whose input A is joined through Via1 to a
Metal2 plate of 30 x 30 um (about 3,700 times its gate area):

- plate: nothing else on the net; every antenna deck must flag it.
- late:  a second inverter drives the net, but its output reaches the plate
         only through Metal3. The kit's deck counts that driver as the
         gate's protection; the strict copy must flag the Metal2 plate.
- good:  the driver's output is joined to the plate on Metal2 itself; the
         strict copy must find nothing.

Cells are instances of the kit's standard-cell GDS, read from the kit.
Shapes are on the kit's drawing layers (Metal1 8/0, Via1 19/0, Metal2 10/0,
Via2 29/0, Metal3 30/0). Pin positions are those of the kit's cell LEF.
"""
import argparse
from pathlib import Path

import klayout.db as db

M2, V1, V2, M3 = (10, 0), (19, 0), (29, 0), (30, 0)
CUT = 0.19           # Via1 and Via2 size, um
A_PIN = (0.4675, 1.685)   # centre of sg13g2_inv_1 pin A on Metal1
Y_PIN = (0.97, 2.50)      # a point on sg13g2_inv_1 pin Y on Metal1
DRIVER_X = -60.0          # the driver's origin, well west of the plate
PLATE = (-45.0, -15.0, -15.0, 15.0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def cut(cell, layout, layer, x, y):
    box(cell, layout, layer, x - CUT / 2, y - CUT / 2, x + CUT / 2, y + CUT / 2)


def build(case, cells_gds, out):
    layout = db.Layout()
    layout.read(str(cells_gds))
    inv = layout.cell("sg13g2_inv_1")
    if inv is None:
        raise SystemExit("antenna_cases: no sg13g2_inv_1 in %s" % cells_gds)
    top = layout.create_cell("antenna_%s" % case)
    top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(0.0, 0.0)))
    # Gate input A up to the plate on Metal2.
    ax, ay = A_PIN
    cut(top, layout, V1, ax, ay)
    box(top, layout, M2, PLATE[2], ay - 0.15, ax + 0.2, ay + 0.15)
    box(top, layout, M2, *PLATE)
    if case != "plate":
        top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(DRIVER_X, 0.0)))
        yx, yy = DRIVER_X + Y_PIN[0], Y_PIN[1]
        cut(top, layout, V1, yx, yy)
        if case == "good":
            box(top, layout, M2, yx - 0.2, yy - 0.15, PLATE[0], yy + 0.15)
        else:
            # A Metal2 pad on the driver, Via2 on it and on the plate, Metal3 between.
            box(top, layout, M2, yx - 0.2, yy - 0.2, yx + 0.2, yy + 0.2)
            cut(top, layout, V2, yx, yy)
            px = PLATE[0] + 1.0
            cut(top, layout, V2, px, yy)
            box(top, layout, M3, yx - 0.2, yy - 0.15, px + 0.2, yy + 0.15)
    # Keep only the new top and what it uses.
    for index in [c.cell_index() for c in layout.each_cell() if c.is_top() and c.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)
    layout.write(str(out))
    print("antenna_cases: wrote %s" % out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells_gds", type=Path, help="the kit's standard-cell GDS")
    parser.add_argument("outdir", type=Path)
    args = parser.parse_args()
    args.outdir.mkdir(parents=True, exist_ok=True)
    for case in ("plate", "late", "good"):
        build(case, args.cells_gds, args.outdir / ("%s.gds" % case))


if __name__ == "__main__":
    main()
