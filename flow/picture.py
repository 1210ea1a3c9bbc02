#!/usr/bin/env python3
"""Picture of a placed or routed level from its DEF: cells, macros, keep-outs, pins and wires."""

import argparse
import json
import re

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

# CLOCK TRUNKS
CLOCKS = {
    "clk_core": "#1f50d0",
    "clk_adc": "#d02818",
    "clk_link": "#109040",
    "clk_apb": "#a020c0",
}
TRUNK_CELL = re.compile(r"(clock_trunk|clock_branch|clock_match|clock_balance|clock_invert_adc|eco_clock_lag)_")
TREE_BUFFER = re.compile(r"clkbuf_")

TRUNK_MASTER = "sg13g2_buf_8"

# Later layers are painted over earlier ones
TRUNK_STYLES = {
    "die": (1, "#303030", 1),
    "core": (2, "#a0a0a0", 1),
    "partitions": (3, "#505050", 1),
    "srams": (4, "#b06020", 1),
    "tree": (5, "#d0d0d0", 0),
}
for offset, kind in ((10, "routed"), (20, "flylines"), (30, "cells")):
    for index, (clock, colour) in enumerate(CLOCKS.items()):
        TRUNK_STYLES["%s_%s" % (clock, kind)] = (offset + index, colour, 0)
TRUNK_STYLES.update({
    "unknown": (40, "#909090", 0),
    "sample": (41, "#404040", 0),
    "routed_sample": (42, "#404040", 0),
    "flyline_sample": (43, "#404040", 0),
    "text": (44, "#202020", 0),
})

# Frame width in pixels and KLayout line style (0 solid, 2 dashed)
TRUNK_LINES = {"die": (2, 0), "core": (1, 2), "partitions": (2, 0), "srams": (1, 0),
               "routed_sample": (2, 0), "flyline_sample": (1, 2)}
for clock in CLOCKS:
    TRUNK_LINES[clock + "_routed"] = (2, 0)
    TRUNK_LINES[clock + "_flylines"] = (1, 2)

ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("plan", help="floorplan.json of the level")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--wires", action="store_true", help="draw the signal wires on Metal2 to Metal5")
    parser.add_argument("--trunks", action="store_true",
                        help="draw only the clock trunk cells and their nets, coloured by clock, over the macro outlines")
    args = parser.parse_args()
    plan = json.loads(open(args.plan).read())
    if args.trunks:
        draw_trunks(args, plan)
        return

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

    render(layout, STYLES, db.DBox(*plan["die"]), args.picture, args.width)


def render(layout, styles, box, picture, width, lines=None):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.max_hier()
    for kind, (number, colour, pattern) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.fill_color = 0xff000000 | int(colour[1:], 16)
        properties.frame_color = 0xff000000 | int(colour[1:], 16)
        properties.dither_pattern = pattern
        if lines and kind in lines:
            properties.width, properties.line_style = lines[kind]
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
    height = int(width * box.height() / box.width()) + 10
    view.save_image(picture, width, height)


# LEF AND DEF READING
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "size": (0.0, 0.0), "pins": {}, "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    shapes = db.DBox()
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif pin and words[0] in ("RECT", "POLYGON"):
                    numbers = words[1:-1]
                    if numbers[0] == "MASK":
                        numbers = numbers[2:]
                    values = [float(number) for number in numbers]
                    for x, y in zip(values[0::2], values[1::2]):
                        shapes += db.DPoint(x, y)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if not shapes.empty():
                        macro["pins"][pin] = shapes.center()
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    return macros


def location(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def connections(words):
    found = []
    at = 2
    while at + 3 < len(words) and words[at] == "(":
        found.append((words[at + 1], words[at + 2]))
        at += 4
    return found, at


# Centre lines of a net's routing as segments in DEF units. Vias, patches
# (RECT) and jumps (VIRTUAL) add no segment.
def route_segments(words, start):
    segments = []
    previous = None
    at = start
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            previous = None
            at += 2
        elif word in ("RECT", "VIRTUAL"):
            close = words.index(")", at)
            if word == "VIRTUAL":
                previous = (int(words[at + 2]), int(words[at + 3]))
            at = close + 1
        elif word == "(":
            close = words.index(")", at)
            x = previous[0] if words[at + 1] == "*" else int(words[at + 1])
            y = previous[1] if words[at + 2] == "*" else int(words[at + 2])
            if previous and previous != (x, y):
                segments.append((previous, (x, y)))
            previous = (x, y)
            at = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        else:
            if word == "+":
                previous = None
            at += 1
    return segments


def read_def(path):
    design = {"units": 1000, "components": {}, "ports": {}, "nets": {}, "routes": {}}
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            line_words = line.split()
            if not line_words:
                continue
            if line_words[0] == "UNITS":
                design["units"] = int(line_words[3])
            elif line_words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = line_words[0]
                continue
            elif line_words[0] == "END":
                section = None
            if section is None:
                continue
            if line_words[0] == "-":
                words = line_words
            else:
                words.extend(line_words)
            if words[-1] != ";":
                continue
            name = words[1]
            if section == "COMPONENTS":
                design["components"][name] = (words[2], location(words))
            elif section == "PINS":
                design["ports"][name] = (words[words.index("NET") + 1], location(words))
            else:
                pins, at = connections(words)
                design["nets"][name] = pins
                if any(TRUNK_CELL.match(inst) or inst == "PIN" and pin in CLOCKS for inst, pin in pins):
                    design["routes"][name] = route_segments(words, at)
            words = []
    return design


# The transformation from a master's own coordinates to the die, in um
def placement(design, macros, inst):
    master, placed = design["components"][inst]
    if master not in macros:
        raise SystemExit("picture: no LEF macro %s for %s" % (master, inst))
    if placed is None:
        raise SystemExit("picture: %s is not placed" % inst)
    x, y, orient = placed
    rotation = ORIENTATIONS[orient]
    width, height = macros[master]["size"]
    box = rotation * db.DBox(0, 0, width, height)
    units = design["units"]
    return db.DTrans(db.DVector(x / units - box.left, y / units - box.bottom)) * rotation


def pin_point(design, macros, inst, pin):
    if inst == "PIN":
        x, y, _ = design["ports"][pin][1]
        return db.DPoint(x / design["units"], y / design["units"])
    transformation = placement(design, macros, inst)
    master = macros[design["components"][inst][0]]
    if pin in master["pins"]:
        return transformation * master["pins"][pin]
    return (transformation * db.DBox(0, 0, *master["size"])).center()


def dot(point, radius):
    return db.DPolygon.ellipse(db.DBox(point, point).enlarged(radius, radius), 16)


def draw_trunks(args, plan):
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]

    # DRIVERS AND CLOCKS
    # A net's driver is the output pin of a cell or a design input port. A
    # trunk cell takes the clock of the port that its chain of buffers and
    # inverters climbs to, so that renamed or inserted stages still get a
    # colour.
    driver = {}
    input_net = {}
    port_clock = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in CLOCKS:
                    port_clock[net] = pin
                    driver[net] = (inst, pin)
                continue
            master = macros.get(components[inst][0])
            if master is None:
                raise SystemExit("picture: no LEF macro %s for %s" % (components[inst][0], inst))
            if pin in master["outputs"]:
                driver[net] = (inst, pin)
            elif pin == "A":
                input_net[inst] = net

    def clock_of(inst):
        for _ in range(1000):
            net = input_net.get(inst)
            if net in port_clock:
                return port_clock[net]
            if net not in driver:
                return None
            inst = driver[net][0]
        return None

    trunk_cells = {inst: clock_of(inst) for inst in components if TRUNK_CELL.match(inst)}
    for clock in CLOCKS:
        if not any(inst.startswith("clock_trunk_%s_" % clock) for inst in trunk_cells):
            raise SystemExit("picture: no clock trunk cell clock_trunk_%s_* in %s" % (clock, args.def_file))
    trunk_nets = {}
    for net, (inst, pin) in driver.items():
        if inst == "PIN":
            trunk_nets[net] = pin
        elif inst in trunk_cells:
            trunk_nets[net] = trunk_cells[inst]

    # DRAWING
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("trunks")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in TRUNK_STYLES.items()}
    die = db.DBox(*plan["die"])
    scale = die.width() * 1.02 / args.width
    cell.shapes(layers["die"]).insert(die)
    cell.shapes(layers["core"]).insert(db.DBox(*plan["core"]))
    macro_masters = {m["master"]: m["role"] for m in plan["macros"]}
    for inst, (master, _) in components.items():
        if master not in macro_masters:
            continue
        box = placement(design, macros, inst) * db.DBox(0, 0, *macros[master]["size"])
        if macro_masters[master] == "partition":
            cell.shapes(layers["partitions"]).insert(box)
            label = db.DText(inst, db.DTrans(db.DVector(box.center())))
            label.size = 14 * scale
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            cell.shapes(layers["text"]).insert(label)
        else:
            cell.shapes(layers["srams"]).insert(box)
    for inst in components:
        if TREE_BUFFER.match(inst):
            centre = pin_point(design, macros, inst, None)
            cell.shapes(layers["tree"]).insert(dot(centre, 1.5 * scale))

    # Routed nets as their centre lines, the others as lines from the
    # driver to every load
    counts = {clock: {"cells": 0, "routed": 0, "flylines": 0} for clock in CLOCKS}
    units = design["units"]
    for net, clock in trunk_nets.items():
        if clock is None:
            continue
        segments = design["routes"].get(net, [])
        if segments:
            counts[clock]["routed"] += 1
            for start, end in segments:
                edge = db.DEdge(start[0] / units, start[1] / units, end[0] / units, end[1] / units)
                cell.shapes(layers[clock + "_routed"]).insert(edge)
        else:
            counts[clock]["flylines"] += 1
            source = pin_point(design, macros, *driver[net])
            for inst, pin in design["nets"][net]:
                if (inst, pin) != driver[net]:
                    load = pin_point(design, macros, inst, pin)
                    cell.shapes(layers[clock + "_flylines"]).insert(db.DEdge(source, load))
    # The clock inverters beside their registers are drawn small, so that
    # they do not hide the trunk stages in the band
    for inst, clock in trunk_cells.items():
        centre = pin_point(design, macros, inst, None)
        radius = (3 if components[inst][0] == TRUNK_MASTER else 1.5) * scale
        if clock is None:
            cell.shapes(layers["unknown"]).insert(dot(centre, radius))
        else:
            counts[clock]["cells"] += 1
            cell.shapes(layers[clock + "_cells"]).insert(dot(centre, radius))
    for port, (net, placed) in design["ports"].items():
        if port in CLOCKS:
            point = pin_point(design, macros, "PIN", port)
            square = db.DBox(point, point).enlarged(5 * scale, 5 * scale)
            cell.shapes(layers[port + "_cells"]).insert(square)

    # LEGEND
    # One row below the die
    y = die.bottom - 16 * scale
    x = die.left + 10 * scale
    entries = [(clock + "_cells", 4, clock) for clock in CLOCKS]
    entries += [("sample", 5, "clock port"), ("routed_sample", 0, "routed"), ("flyline_sample", 0, "not routed"),
                ("sample", 1.5, "clock inverter"), ("tree", 1.5, "tree buffer")]
    for kind, size, text in entries:
        if kind.endswith("_sample"):
            cell.shapes(layers[kind]).insert(db.DEdge(x - 6 * scale, y, x + 18 * scale, y))
            x += 26 * scale
        elif size == 5:
            cell.shapes(layers[kind]).insert(db.DBox(x - size * scale, y - size * scale, x + size * scale, y + size * scale))
            x += 10 * scale
        else:
            cell.shapes(layers[kind]).insert(dot(db.DPoint(x, y), size * scale))
            x += 10 * scale
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.size = 12 * scale
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(layers["text"]).insert(label)
        x += (len(text) * 10 + 30) * scale

    for clock, count in counts.items():
        print("picture: %s %d trunk cells, %d routed nets, %d nets as flylines"
              % (clock, count["cells"], count["routed"], count["flylines"]))
    unknown = sorted(inst for inst, clock in trunk_cells.items() if clock is None)
    print("picture: %d trunk cells with no clock port above them%s"
          % (len(unknown), (": " + " ".join(unknown[:10])) if unknown else ""))

    box = db.DBox(die.left, die.bottom - 30 * scale, die.right, die.top)
    render(layout, TRUNK_STYLES, box, args.picture, args.width, TRUNK_LINES)


if __name__ == "__main__":
    main()
