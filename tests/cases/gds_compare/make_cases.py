#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from gds_compare import CompareError, NAME_PROPERTY, kit_layer, kit_layers  # noqa: E402

KIT_NAMES = {"activ": "Activ.drawing", "poly": "GatPoly.drawing", "metal1": "Metal1.drawing",
             "metal2": "Metal2.drawing", "via1": "Via1.drawing"}

# SHAPES IN UM
# The gate cell stands for a standard cell and is placed by name, as the
# flow's GDS does. The cut cell holds a Via1 cut alone and is placed without
# a name, as the router's via cells are.
GATE = [("activ", (0.0, 0.0, 2.0, 1.0)), ("poly", (0.9, -0.2, 1.1, 1.2)), ("metal1", (0.2, 0.3, 0.5, 0.7))]
CUT = [("via1", (-0.095, -0.095, 0.095, 0.095))]
TOP = [("activ", (0.0, 0.0, 4.0, 2.0)), ("poly", (1.8, -0.3, 2.2, 2.3)), ("metal1", (0.0, 3.0, 10.0, 3.5)),
       ("metal2", (0.0, 5.0, 10.0, 5.5)), ("metal2", (0.0, 7.0, 10.0, 7.5)), ("via1", (1.0, 5.155, 1.19, 5.345))]
GATE_AT = (20.0, 0.0)
CUT_AT = [(5.0, 3.25)]


def build(layers, path, top_shapes, gate_at, cuts_at):
    layout = db.Layout()
    layout.dbu = 0.001
    index = {key: layout.layer(db.LayerInfo(*layers[key])) for key in layers}

    def draw(cell, shapes):
        for key, box in shapes:
            cell.shapes(index[key]).insert(db.DBox(*box))

    gate = layout.create_cell("tiny_gate")
    draw(gate, GATE)
    cut = layout.create_cell("tiny_via1")
    draw(cut, CUT)
    top = layout.create_cell("tiny")
    draw(top, top_shapes)
    placed = top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(*gate_at)))
    placed.set_property(NAME_PROPERTY, "u_gate")
    for x, y in cuts_at:
        top.insert(db.DCellInstArray(cut.cell_index(), db.DTrans(x, y)))
    layout.write(str(path))
    print("make_cases: wrote %s" % path)


def main():
    if len(sys.argv) != 2:
        print("usage: make_cases.py OUTDIR", file=sys.stderr)
        return 2
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    try:
        kit = kit_layers()
        layers = {key: kit_layer(name, kit) for key, name in KIT_NAMES.items()}
    except CompareError as error:
        print("make_cases: %s" % error, file=sys.stderr)
        return 2

    build(layers, out / "base.gds", TOP, GATE_AT, CUT_AT)

    # METAL ONLY
    # One Metal2 rectangle moves up by 1 um, and a second cut is placed.
    metal = [shape for shape in TOP if shape != ("metal2", (0.0, 7.0, 10.0, 7.5))] + [("metal2", (0.0, 8.0, 10.0, 8.5))]
    build(layers, out / "metal.gds", metal, GATE_AT, CUT_AT + [(8.0, 3.25)])

    # FRONT END
    # The Activ rectangle grows by 1 um and the gate cell moves 5 um east.
    front = [("activ", (0.0, 0.0, 5.0, 2.0)) if key == "activ" else (key, box) for key, box in TOP]
    build(layers, out / "front.gds", front, (GATE_AT[0] + 5.0, GATE_AT[1]), CUT_AT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
