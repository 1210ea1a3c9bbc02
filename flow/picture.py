#!/usr/bin/env python3
"""Picture of a placed or routed level from its DEF: cells, macros, keep-outs, pins and wires."""

import argparse
import json

import klayout.db as db
import klayout.lay as lay

# Layer, colour and KLayout fill pattern (0 solid, 1 hollow, 9 hatched)
STYLES = {
    "cells": (1, "#4060c0", 0),
    "macros": (2, "#c04040", 0),
    "keepouts": (3, "#e0a020", 9),
    "regions": (4, "#808080", 1),
    "pins": (5, "#10a010", 0),
    "wires": (6, "#d8d8d8", 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("plan", help="floorplan.json of the level")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--wires", action="store_true", help="draw the signal wires on Metal2 to Metal5")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (250/0)"
    lefdef.produce_via_geometry = False
    lefdef.produce_routing = args.wires
    lefdef.produce_special_routing = False
    lefdef.macro_resolution_mode = 1
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    plan = json.loads(open(args.plan).read())
    macro_masters = {m["master"] for m in plan["macros"]}

    # FLAT DRAWING
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macro_masters:
            cell.shapes(layers["macros"]).insert(instance.bbox())
        elif name.startswith("sg13g2_fill"):
            continue
        elif name.startswith("sg13g2_"):
            cell.shapes(layers["cells"]).insert(instance.bbox())
    for box in plan["keepouts"]:
        cell.shapes(layers["keepouts"]).insert(db.DBox(*box))
    regions = plan.get("regions") or {}
    for box in [regions.get("north_band"), regions.get("south_spine")] + regions.get("channels", []):
        if box:
            cell.shapes(layers["regions"]).insert(db.DBox(*box))
    cell.shapes(layers["regions"]).insert(db.DBox(*plan["die"]))
    if args.wires:
        wire_layers = [i for i in source.layer_indexes() if source.get_info(i).name in ("Metal2", "Metal3", "Metal4", "Metal5")]
        for index in wire_layers:
            cell.shapes(layers["wires"]).insert(top.shapes(index))
    pin_layers = [i for i in source.layer_indexes() if source.get_info(i).name in ("Metal2.PIN", "Metal3.PIN")]
    for index in pin_layers:
        for shape in top.shapes(index).each():
            box = shape.bbox().enlarged(2000, 2000)
            cell.shapes(layers["pins"]).insert(box)

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.max_hier()
    for kind, (number, colour, pattern) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.fill_color = 0xff000000 | int(colour[1:], 16)
        properties.frame_color = 0xff000000 | int(colour[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    box = db.DBox(*plan["die"])
    view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
    height = int(args.width * box.height() / box.width()) + 10
    view.save_image(args.picture, args.width, height)


if __name__ == "__main__":
    main()
