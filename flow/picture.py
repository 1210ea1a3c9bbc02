#!/usr/bin/env python3
"""Picture of a placed or routed level from its DEF: cells, macros, keep-outs, pins and wires."""

import argparse
import json
import sys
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
    "spares": (7, "#e00000", 0),
    "reach": (8, "#e08080", 1),
    "changed": (9, "#f07000", 0),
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

# CLOCK PARTS
# clk_core by part, in drawing order: cell and wire colours, wire width and
# dot radius in pixels, label. The trees' wires are pale, so that the taps'
# wires stay visible across them.
PARTS = {
    "gate_trees": ("#30a040", "#b0dcb0", 1, 1.5, "trees below gates"),
    "free_trees": ("#10a8b8", "#a8dce4", 1, 1.5, "free trees"),
    "balance": ("#b020c0", "#b020c0", 2, 2.5, "balance stages"),
    "line_taps": ("#d02818", "#d02818", 1, 2.5, "line taps"),
    "line_stages": ("#f09000", "#f09000", 2, 2.5, "line stages"),
    "trunk": ("#1f50d0", "#1f50d0", 2, 3, "trunk"),
    "gates": ("#000000", "#000000", 1, 4, "clock gates"),
    "other": ("#ff00ff", "#ff00ff", 2, 5, "other"),
}
PART_CLOCK = "clk_core"
PART_NAMES = (
    ("trunk", re.compile(r"clock_trunk_core_|clock_trunk_clk_core_root$|clock_root_|clock_branch_core_"
                         r"|clock_match_core_|clock_split_")),
    ("line_stages", re.compile(r"(eco_)?clock_shared_\d+$")),
    ("line_taps", re.compile(r"(eco_)?clock_feed_gates_line_\d+$")),
    ("balance", re.compile(r"(eco_)?clock_balance_\d+$")),
    ("gate_trees", re.compile(r"clock_gate_tree_")),
    ("free_trees", re.compile(r"clock_group_tree_fit_|clkbuf_")),
)
GATE_MASTER = re.compile(r"sg13g2_s?lgcp_")
PASS_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")

PART_STYLES = {kind: TRUNK_STYLES[kind] for kind in ("die", "core", "partitions", "srams")}
PART_STYLES["other_clocks"] = (5, "#c8c8c8", 0)
for offset, kind in ((10, "routed"), (20, "flylines"), (30, "cells")):
    for index, (part, (colour, wire, _, _, _)) in enumerate(PARTS.items()):
        PART_STYLES["%s_%s" % (part, kind)] = (offset + index, colour if kind == "cells" else wire, 0)
PART_STYLES.update({kind: TRUNK_STYLES[kind] for kind in ("sample", "routed_sample", "flyline_sample", "text")})
PART_STYLES["inset"] = (45, "#404040", 1)

PART_LINES = {kind: TRUNK_LINES[kind] for kind in ("die", "core", "partitions", "srams", "routed_sample",
                                                    "flyline_sample")}
PART_LINES["inset"] = (1, 0)
for part, (_, _, width, _, _) in PARTS.items():
    PART_LINES[part + "_routed"] = (width, 0)
    PART_LINES[part + "_flylines"] = (1, 2)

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
    parser.add_argument("--clock-parts", action="store_true",
                        help="draw the clk_core network by part over the macro outlines and count its cells and nets")
    parser.add_argument("--spares", type=float, metavar="REACH",
                        help="mark the spare clusters, each with the outline of its reach (um, Manhattan)")
    parser.add_argument("--nets", metavar="REGEX",
                        help="draw the wires of the nets whose names match, over the cells")
    args = parser.parse_args()
    plan = json.loads(open(args.plan).read())
    if args.trunks:
        draw_trunks(args, plan)
        return
    if args.clock_parts:
        draw_clock_parts(args, plan)
        return

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (250/0)"
    lefdef.produce_via_geometry = False
    lefdef.produce_routing = args.wires or bool(args.nets)
    lefdef.net_property_name = "net"
    lefdef.produce_special_routing = False
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = "name"
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    macro_masters = {m["master"] for m in plan["macros"]}

    # FLAT DRAWING
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
    clusters = {}
    for instance in top.each_inst():
        name = instance.cell.name
        spare = re.match(r"spare_(\d+)_", str(instance.property("name") or "")) if args.spares else None
        if spare:
            clusters[spare.group(1)] = clusters.get(spare.group(1), db.DBox()) + instance.dbbox()
            continue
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
    if args.nets:
        pattern = re.compile(args.nets)
        wire_layers = [i for i in source.layer_indexes() if source.get_info(i).name in ("Metal2", "Metal3", "Metal4", "Metal5")]
        names = set()
        for index in wire_layers:
            for shape in top.shapes(index).each():
                net = str(shape.property("net") or "")
                if pattern.fullmatch(net):
                    cell.shapes(layers["changed"]).insert(shape.bbox().enlarged(600, 600))
                    names.add(net)
        if not names:
            sys.exit("picture: no wire of a net matching %s in %s" % (args.nets, args.def_file))
        print("picture: %d nets matching %s" % (len(names), args.nets))
    pin_layers = [i for i in source.layer_indexes() if source.get_info(i).name in ("Metal2.PIN", "Metal3.PIN")]
    for index in pin_layers:
        for shape in top.shapes(index).each():
            box = shape.bbox().enlarged(2000, 2000)
            cell.shapes(layers["pins"]).insert(box)

    if args.spares is not None:
        if not clusters:
            sys.exit("picture: no spare cell in %s" % args.def_file)
        reach = args.spares
        for box in clusters.values():
            cell.shapes(layers["spares"]).insert(box.enlarged(6, 6))
            middle = box.center()
            outline = [db.DPoint(middle.x + reach, middle.y), db.DPoint(middle.x, middle.y + reach),
                       db.DPoint(middle.x - reach, middle.y), db.DPoint(middle.x, middle.y - reach)]
            cell.shapes(layers["reach"]).insert(db.DPolygon(outline))
        print("picture: %d spare clusters" % len(clusters))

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


def trunk_net(pins):
    return any(TRUNK_CELL.match(inst) or inst == "PIN" and pin in CLOCKS for inst, pin in pins)


# Only the nets that routed() accepts keep their routing
def read_def(path, routed=trunk_net):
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
                if routed(pins):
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


def square(point, radius):
    return db.DBox(point, point).enlarged(radius, radius)


def diamond(point, radius):
    corners = [db.DPoint(point.x + dx * radius, point.y + dy * radius) for dx, dy in ((1, 0), (0, 1), (-1, 0), (0, -1))]
    return db.DPolygon(corners)


# A net's driver is the output pin of a cell or a clock input port
def connectivity(design, macros):
    components = design["components"]
    driver = {}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin in CLOCKS:
                    driver[net] = (inst, pin)
                continue
            master = macros.get(components[inst][0])
            if master is None:
                raise SystemExit("picture: no LEF macro %s for %s" % (components[inst][0], inst))
            if pin in master["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driver, loads


def draw_background(cell, layers, design, macros, plan, scale):
    die = db.DBox(*plan["die"])
    cell.shapes(layers["die"]).insert(die)
    cell.shapes(layers["core"]).insert(db.DBox(*plan["core"]))
    macro_masters = {m["master"]: m["role"] for m in plan["macros"]}
    for inst, (master, _) in design["components"].items():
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
    return die


# Routed nets as their centre lines, the others as lines from the driver to
# every load
def draw_net(cell, routed_layer, flyline_layer, design, macros, net, source):
    units = design["units"]
    segments = design["routes"].get(net, [])
    for start, end in segments:
        cell.shapes(routed_layer).insert(db.DEdge(start[0] / units, start[1] / units, end[0] / units, end[1] / units))
    if segments:
        return "routed"
    origin = pin_point(design, macros, *source)
    for inst, pin in design["nets"][net]:
        if (inst, pin) != source:
            cell.shapes(flyline_layer).insert(db.DEdge(origin, pin_point(design, macros, inst, pin)))
    return "flylines"


# One row of markers and labels, starting at x
def draw_legend(cell, layers, entries, x, y, scale):
    markers = {"dot": dot, "square": square, "diamond": diamond}
    for kind, shape, size, text in entries:
        if shape == "line":
            cell.shapes(layers[kind]).insert(db.DEdge(x - 6 * scale, y, x + 18 * scale, y))
            x += 26 * scale
        else:
            cell.shapes(layers[kind]).insert(markers[shape](db.DPoint(x, y), size * scale))
            x += 10 * scale
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.size = 12 * scale
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(layers["text"]).insert(label)
        x += (len(text) * 10 + 30) * scale


def draw_trunks(args, plan):
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]

    # DRIVERS AND CLOCKS
    # A trunk cell takes the clock of the port that its chain of buffers and
    # inverters climbs to, so that renamed or inserted stages still get a
    # colour.
    driver, loads = connectivity(design, macros)
    port_clock = {net: pin for net, (inst, pin) in driver.items() if inst == "PIN"}
    input_net = {inst: net for net, pins in loads.items() for inst, pin in pins if pin == "A"}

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
    scale = db.DBox(*plan["die"]).width() * 1.02 / args.width
    die = draw_background(cell, layers, design, macros, plan, scale)
    for inst in components:
        if TREE_BUFFER.match(inst):
            centre = pin_point(design, macros, inst, None)
            cell.shapes(layers["tree"]).insert(dot(centre, 1.5 * scale))

    counts = {clock: {"cells": 0, "routed": 0, "flylines": 0} for clock in CLOCKS}
    for net, clock in trunk_nets.items():
        if clock is None:
            continue
        drawn = draw_net(cell, layers[clock + "_routed"], layers[clock + "_flylines"], design, macros, net, driver[net])
        counts[clock][drawn] += 1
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
            cell.shapes(layers[port + "_cells"]).insert(square(point, 5 * scale))

    # LEGEND
    # One row below the die
    entries = [(clock + "_cells", "dot", 4, clock) for clock in CLOCKS]
    entries += [("sample", "square", 5, "clock port"), ("routed_sample", "line", 0, "routed"),
                ("flyline_sample", "line", 0, "not routed"), ("sample", "dot", 1.5, "clock inverter"),
                ("tree", "dot", 1.5, "tree buffer")]
    draw_legend(cell, layers, entries, die.left + 10 * scale, die.bottom - 16 * scale, scale)

    for clock, count in counts.items():
        print("picture: %s %d trunk cells, %d routed nets, %d nets as flylines"
              % (clock, count["cells"], count["routed"], count["flylines"]))
    unknown = sorted(inst for inst, clock in trunk_cells.items() if clock is None)
    print("picture: %d trunk cells with no clock port above them%s"
          % (len(unknown), (": " + " ".join(unknown[:10])) if unknown else ""))

    box = db.DBox(die.left, die.bottom - 30 * scale, die.right, die.top)
    render(layout, TRUNK_STYLES, box, args.picture, args.width, TRUNK_LINES)


# Every cell that a clock port reaches through buffers, inverters and the
# clock pins of clock gates, with the cell above it (None below the port).
# Any other pin ends the walk as a sink.
def trace_clock(design, driver, loads, port):
    if port not in design["ports"]:
        raise SystemExit("picture: no port %s in the DEF" % port)
    outputs = {}
    for net, (inst, pin) in driver.items():
        outputs.setdefault(inst, []).append(net)
    above = {}
    sinks = 0
    todo = [(design["ports"][port][0], None)]
    while todo:
        net, parent = todo.pop()
        for inst, pin in loads.get(net, []):
            master = design["components"][inst][0]
            if not (PASS_MASTER.match(master) or GATE_MASTER.match(master) and pin == "CLK"):
                sinks += 1
                continue
            if inst in above:
                raise SystemExit("picture: %s reaches %s a second time" % (port, inst))
            above[inst] = parent
            todo.extend((output, inst) for output in outputs.get(inst, []))
    return above, sinks


def chain_above(above, inst):
    chain = []
    upper = above[inst]
    while upper is not None:
        chain.append(upper)
        upper = above[upper]
    return chain


def gated(design, above, inst):
    return any(GATE_MASTER.match(design["components"][upper][0]) for upper in chain_above(above, inst))


# A cell's part comes from its name, or for the gates from its master. The
# trees below gates must have a gate above them and only balance stages may
# also sit there (the ECO puts some between a gate and its tree). A clkbuf_
# tree must hang below a clk_core branch.
def part_of(design, above, inst):
    if GATE_MASTER.match(design["components"][inst][0]):
        part = "gates"
    else:
        part = next((part for part, pattern in PART_NAMES if pattern.match(inst)), "other")
    below_gate = gated(design, above, inst)
    if part == "gate_trees" and not below_gate or part not in ("gate_trees", "balance") and below_gate:
        return "other"
    branches = [upper for upper in chain_above(above, inst) if upper.startswith("clock_branch_core_")]
    if inst.startswith("clkbuf_") and not branches:
        return "other"
    return part


def draw_clock_parts(args, plan):
    macros = read_lef(args.lef)
    design = read_def(args.def_file, routed=lambda pins: True)
    driver, loads = connectivity(design, macros)

    # PARTS
    above, sinks = trace_clock(design, driver, loads, PART_CLOCK)
    if not above:
        raise SystemExit("picture: no clock cell below port %s in %s" % (PART_CLOCK, args.def_file))
    parts = {inst: part_of(design, above, inst) for inst in above}
    others = {clock: trace_clock(design, driver, loads, clock)[0] for clock in CLOCKS if clock != PART_CLOCK}

    # DRAWING
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("clock_parts")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in PART_STYLES.items()}
    scale = db.DBox(*plan["die"]).width() * 1.02 / args.width
    die = draw_background(cell, layers, design, macros, plan, scale)
    for cells in others.values():
        for inst in cells:
            centre = pin_point(design, macros, inst, None)
            cell.shapes(layers["other_clocks"]).insert(dot(centre, 1.5 * scale))

    counts = {part: {"cells": 0, "routed": 0, "flylines": 0} for part in PARTS}
    for net, source in driver.items():
        if source == ("PIN", PART_CLOCK):
            part = "trunk"
        elif source[0] in parts:
            part = parts[source[0]]
        else:
            continue
        drawn = draw_net(cell, layers[part + "_routed"], layers[part + "_flylines"], design, macros, net, source)
        counts[part][drawn] += 1
    for inst, part in parts.items():
        counts[part]["cells"] += 1
        centre = pin_point(design, macros, inst, None)
        marker = diamond if part == "gates" else dot
        cell.shapes(layers[part + "_cells"]).insert(marker(centre, PARTS[part][3] * scale))
    port = pin_point(design, macros, "PIN", PART_CLOCK)
    cell.shapes(layers["trunk_cells"]).insert(square(port, 5 * scale))

    # LEGEND
    # Two rows below the die, the parts and then the markers
    entries = [(part + "_cells", "diamond" if part == "gates" else "dot", 4, label)
               for part, (_, _, _, _, label) in PARTS.items() if part != "other"]
    draw_legend(cell, layers, entries, die.left + 10 * scale, die.bottom - 16 * scale, scale)
    faint = ", ".join(clock for clock in CLOCKS if clock != PART_CLOCK)
    entries = [("sample", "square", 5, "clock port"), ("routed_sample", "line", 0, "routed"),
               ("flyline_sample", "line", 0, "not routed"),
               ("other_clocks", "dot", 2, "cells of %s, nets not drawn" % faint)]
    draw_legend(cell, layers, entries, die.left + 10 * scale, die.bottom - 40 * scale, scale)

    # COUNTS
    print("picture: %s network by part, %d sink pins below it" % (PART_CLOCK, sinks))
    print("  %-18s %-18s %6s %7s %9s" % ("part", "label", "cells", "routed", "flylines"))
    for part, count in counts.items():
        print("  %-18s %-18s %6d %7d %9d" % (part, PARTS[part][4], count["cells"], count["routed"], count["flylines"]))
    print("  %-18s %-18s %6d %7d %9d" % ("all", "", len(parts), sum(c["routed"] for c in counts.values()),
                                         sum(c["flylines"] for c in counts.values())))
    balance_gated = sum(1 for inst, part in parts.items() if part == "balance" and gated(design, above, inst))
    print("picture: %d balance stages sit between a gate and its tree" % balance_gated)
    print("picture: drawn faint, cells only: %s" % ", ".join("%s %d cells" % (clock, len(cells))
                                                              for clock, cells in others.items()))
    unknown = sorted(inst for inst, part in parts.items() if part == "other")
    if unknown:
        raise SystemExit("picture: %d %s clock cells fit no part: %s"
                         % (len(unknown), PART_CLOCK, " ".join(unknown[:10])))

    # INSETS
    # Each delay line is packed into a small block, repeated magnified below
    # the legend
    lines = [inst for inst, part in parts.items() if part in ("line_stages", "line_taps")]
    windows = line_blocks(design, macros, lines, 30.0)
    slot = (die.width() - 20 * scale) / max(len(windows), 3)
    top = die.bottom - 66 * scale
    for number, window in enumerate(windows, 1):
        window = window.enlarged(15.0, 15.0)
        left = die.left + 10 * scale + (number - 1) * slot
        target = db.DBox(left, top - 150 * scale, left + slot - 20 * scale, top)
        draw_inset(cell, layers, window, target, scale, str(number))

    box = db.DBox(die.left, (top - 160 * scale) if windows else (die.bottom - 54 * scale), die.right, die.top)
    render(layout, PART_STYLES, box, args.picture, args.width, PART_LINES)


# Blocks of cells no further than reach (um) apart, from left to right
def line_blocks(design, macros, cells, reach):
    blocks = [db.DBox(point, point) for point in (pin_point(design, macros, inst, None) for inst in cells)]
    merged = True
    while merged:
        merged = False
        for first in range(len(blocks)):
            for second in range(first + 1, len(blocks)):
                if blocks[first].enlarged(reach, reach).overlaps(blocks[second]):
                    blocks[first] += blocks.pop(second)
                    merged = True
                    break
            if merged:
                break
    return sorted(blocks, key=lambda block: block.left)


# A copy of the drawing inside window, magnified into target. Markers keep
# their size in pixels and are moved to their new centres. Both frames are
# drawn and numbered. A window that would gain little is left out.
def draw_inset(cell, layers, window, target, scale, name):
    magnification = min(target.width() / window.width(), target.height() / window.height())
    if magnification < 2:
        return
    corner = db.DVector(target.left, target.top - window.height() * magnification)
    shift = corner - db.DVector(window.p1) * magnification
    trans = db.DCplxTrans(magnification, 0, False, shift)
    for kind, layer in layers.items():
        if kind in ("text", "inset"):
            continue
        for shape in list(cell.shapes(layer).each()):
            if shape.is_edge():
                edge = shape.dedge.clipped(window)
                if edge is not None:
                    cell.shapes(layer).insert(trans * edge)
            elif shape.is_box():
                box = shape.dbox & window
                if not box.empty():
                    cell.shapes(layer).insert(trans * box)
            elif shape.is_polygon() or shape.is_simple_polygon():
                centre = shape.dbbox().center()
                if window.contains(centre):
                    cell.shapes(layer).insert(shape.dpolygon.moved(trans * centre - centre))
    inset = trans * window
    cell.shapes(layers["inset"]).insert(window)
    cell.shapes(layers["inset"]).insert(inset)
    for text, point in ((name, window.p2 + db.DVector(2 * scale, 0)),
                        ("%s: x%.0f" % (name, magnification), inset.p2 + db.DVector(6 * scale, -8 * scale))):
        label = db.DText(text, db.DTrans(db.DVector(point)))
        label.size = 12 * scale
        cell.shapes(layers["text"]).insert(label)


if __name__ == "__main__":
    main()
