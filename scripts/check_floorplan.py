#!/usr/bin/env python3
"""Holds a placed design (DEF) and the flow's settings to the floorplan plan.

Checks utilization, keep-outs, pin sides, macro places and orientations, the
routing layers, the scan flops and, at the top, that the north band, the
partitions, the south spine and the margins fit the die with channels of at
most 25 um. On every level it counts the pins on each tie net, and holds the
spare cell clusters to their mix, their share of the standard-cell area and
their reach over the registers. Prints each check and exits 1 on any miss.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# DEF orientations in the placer's names
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.01

# TOP OUTLINE
OUTLINE_RATIO = 4.0
OUTLINE_RATIO_TOLERANCE = 0.01
MIN_FIT_WIDTH_UM = 1300.0
REGIONS = ("north_band", "south_spine", "fit", "partitions", "channels", "max_channel")

# TIES AND SPARES
TIE_PINS_MAX = 8
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+?)_\d+$")
SPARE_MIX = {"sg13g2_sdfrbpq_1": 2, "sg13g2_mux2_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
             "sg13g2_inv_1": 2, "sg13g2_xor2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
             "sg13g2_buf_4": 1, "sg13g2_dlygate4sd3_1": 1, "sg13g2_tielo": 4, "sg13g2_tiehi": 1}
SPARE_SHARE = (0.01, 0.025)
REGISTER = re.compile(r"^sg13g2_(s?dfrbp|s?dfrbpq|dllrq|dlhq|dlhrq)_")
FILL = re.compile(r"^sg13g2_(fill|decap)")


class Checks:
    def __init__(self):
        self.misses = 0
        self.count = 0

    def check(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.misses += 1
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("%s: no UNITS DISTANCE MICRONS" % path)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError("%s: no rectangular DIEAREA" % path)
    design = {"die": [int(v) / scale for v in die.groups()], "components": [], "pins": []}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"].append({
            "name": words[1], "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": ORIENTS.get(place.group(4), place.group(4)) if place else None,
        })

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"].append({
            "name": words[1],
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        })
    # nets as lists of (component, pin); PIN stands for a port
    design["nets"] = None
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        design["nets"] = {}
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            # the connections stand ahead of the first option, such as the routing
            connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# GEOMETRY
def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_edge(pin, die):
    distances = {"left": abs(pin["x"] - die[0]), "bottom": abs(pin["y"] - die[1]),
                 "right": abs(die[2] - pin["x"]), "top": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def glob(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


# CHECKS
def check_macros(checks, plan, design, sizes):
    blocks = [c for c in design["components"] if sizes.get(c["master"]) and c["master"] in
              {m["master"] for m in plan["macros"]}]
    checks.check("macro count", len(blocks) == len(plan["macros"]),
                 "%d placed, %d planned" % (len(blocks), len(plan["macros"])))
    for macro in plan["macros"]:
        pattern = glob(macro["match"])
        found = [c for c in blocks if c["master"] == macro["master"] and pattern.match(c["name"].replace("\\", ""))]
        if len(found) != 1:
            checks.check("macro %s" % macro["role"], False, "%d instances match %s" % (len(found), macro["match"]))
            continue
        component = found[0]
        at_place = (component["x"] is not None and abs(component["x"] - macro["x"]) < TOLERANCE
                    and abs(component["y"] - macro["y"]) < TOLERANCE)
        checks.check("macro %s place" % macro["role"], at_place and component["orient"] == macro["orient"],
                     "%s at %s %s %s, planned %s %s %s" % (
                         component["name"], component["x"], component["y"], component["orient"],
                         macro["x"], macro["y"], macro["orient"]))
    for component in blocks:
        checks.check("macro orientation", component["orient"] in plan["macro_orients"],
                     "%s %s" % (component["name"], component["orient"]))
        checks.check("macro inside core", component["x"] is not None and
                     inside(footprint(component, sizes), plan["core"]), component["name"])
    return blocks


def check_cells(checks, plan, design, sizes, blocks):
    block_names = {c["name"] for c in blocks}
    cells = [c for c in design["components"] if c["name"] not in block_names]
    unknown = sorted({c["master"] for c in cells if c["master"] not in sizes})
    checks.check("cell masters known", not unknown, "no size for %s" % unknown if unknown else "%d cells" % len(cells))
    cells = [c for c in cells if c["master"] in sizes]
    unplaced = [c["name"] for c in cells if c["x"] is None]
    checks.check("cells placed", not unplaced, "%d unplaced%s" % (len(unplaced), ", such as %s" % unplaced[0] if unplaced else ""))
    placed = [c for c in cells if c["x"] is not None]

    # KEEP-OUTS
    intruders = [c["name"] for c in placed for box in plan["keepouts"] if overlap(footprint(c, sizes), box)]
    checks.check("keep-outs free of cells", not intruders,
                 "%d keep-outs, %d cells inside%s" % (len(plan["keepouts"]), len(intruders),
                                                      ", such as %s" % intruders[0] if intruders else ""))

    # UTILIZATION
    if plan.get("utilization_target"):
        cell_area = sum(area(footprint(c, sizes)) for c in placed)
        free_area = area(plan["core"]) - sum(area(box) for box in plan["keepouts"])
        utilization = cell_area / free_area
        checks.check("utilization", plan["utilization_min"] <= utilization <= plan["utilization_target"],
                     "%.1f%% of %.0f um2 free core, placed cells within %.0f%% to %.0f%%" % (
                         100 * utilization, free_area, 100 * plan["utilization_min"],
                         100 * plan["utilization_target"]))

    # SCAN
    plain = [c["name"] for c in placed if re.match(r"sg13g2_df", c["master"])]
    scan = [c for c in placed if re.match(r"sg13g2_sdf", c["master"])]
    checks.check("scan flops", not plain and scan,
                 "%d scan flops, %d plain flops%s" % (len(scan), len(plain), ", such as %s" % plain[0] if plain else ""))


def check_clock_gates(checks, plan, design):
    """Every clock gate's test enable hangs on the scan_en port, through buffers at most."""
    gates = [c["name"] for c in design["components"] if re.match(r"sg13g2_slgcp_", c["master"])]
    if plan.get("clock_gates") and not gates:
        checks.check("clock gate test enables", False, "no clock gate in the design")
        return
    if not gates:
        return
    if design["nets"] is None:
        checks.check("clock gate test enables", False, "cannot read the nets of %d clock gates" % len(gates))
        return
    masters = {c["name"]: c["master"] for c in design["components"]}
    pins_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pins_of.setdefault((component, pin), []).append(net)
    # through buffers, and through inverters in pairs, as repair builds them
    start = {(net, 0) for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins}
    seen = set(start)
    pending = list(start)
    while pending:
        net, inverted = pending.pop()
        for component, pin in design["nets"][net]:
            master = masters.get(component, "")
            if pin != "A":
                continue
            if re.match(r"sg13g2_buf_", master):
                step = [(out, inverted) for out in pins_of.get((component, "X"), [])]
            elif re.match(r"sg13g2_inv_", master):
                step = [(out, 1 - inverted) for out in pins_of.get((component, "Y"), [])]
            else:
                continue
            for item in step:
                if item not in seen:
                    seen.add(item)
                    pending.append(item)
    reached = {net for net, inverted in seen if not inverted}
    loose = [gate for gate in gates if not set(pins_of.get((gate, "SCE"), [])) & reached]
    checks.check("clock gate test enables", bool(reached) and not loose,
                 "%d clock gates, %d with SCE off the scan_en net%s" % (
                     len(gates), len(loose), ", such as %s" % loose[0] if loose else ""))


def check_pins(checks, plan, design):
    die = design["die"]
    signals = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signals if p["x"] is None]
    checks.check("pins placed", not unplaced, "%d signal pins, %d unplaced" % (len(signals), len(unplaced)))
    placed = {p["name"]: p for p in signals if p["x"] is not None}

    for fixed in plan["fixed_pins"]:
        pin = placed.get(fixed["name"])
        good = pin is not None and pin_edge(pin, die) == fixed["edge"] and abs(pin["x"] - fixed["x"]) < 1.0
        checks.check("clock pin %s" % fixed["name"], good, "%s edge at x %s, planned %s at %s" % (
            pin_edge(pin, die) if pin else "missing", pin["x"] if pin else "-", fixed["edge"], fixed["x"]))

    taken = {f["name"] for f in plan["fixed_pins"]}
    for group in plan["pins"]:
        patterns = [glob(n) for n in group["names"]]
        members = [p for name, p in placed.items() if name not in taken and any(x.match(name) for x in patterns)]
        taken.update(p["name"] for p in members)
        strays = [p["name"] for p in members if pin_edge(p, die) != group["edge"] or
                  not group["span"][0] - 1.0 <= p["x"] <= group["span"][1] + 1.0]
        checks.check("pins %s" % " ".join(group["names"]), members and not strays,
                     "%d pins on the %s edge within %s%s" % (len(members), group["edge"], group["span"],
                                                             ", strays %s" % strays[:3] if strays else ""))
    orphans = sorted(set(placed) - taken)
    checks.check("every pin in a group", not orphans, "%d pins without a group%s" % (
        len(orphans), ", such as %s" % orphans[0] if orphans else ""))


def check_layers(checks, plan, design, settings):
    top = LAYERS.index(plan["top_signal_layer"])
    for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
        value = settings.get(name)
        checks.check("setting %s" % name, value in LAYERS and LAYERS.index(value) <= top,
                     "%s, signals up to %s" % (value, plan["top_signal_layer"]))
    high = [p["name"] for p in design["pins"] if p["use"] not in ("POWER", "GROUND")
            and p["layer"] and LAYERS.index(p["layer"]) > top]
    checks.check("signal pin layers", not high, "%d pins above %s" % (len(high), plan["top_signal_layer"]))


def check_regions(checks, plan, design):
    regions = plan.get("regions") or {}
    if not regions:
        return
    missing = [name for name in REGIONS if name not in regions]
    if missing:
        checks.check("regions", False, "cannot read regions.%s of the plan" % " regions.".join(missing))
        return
    die = design["die"]
    core = plan["core"]

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height if height > 0 else 0.0
    checks.check("outline ratio", abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_RATIO_TOLERANCE,
                 "die %.2f x %.2f um, %.3f:1 (%.0f:1 within %.0f%%)" % (
                     width, height, ratio, OUTLINE_RATIO, 100 * OUTLINE_RATIO_TOLERANCE))
    fit = regions["fit"]
    checks.check("fit region width", fit[2] - fit[0] >= MIN_FIT_WIDTH_UM - TOLERANCE,
                 "%.2f um, at least %.0f" % (fit[2] - fit[0], MIN_FIT_WIDTH_UM))

    checks.check("die as planned", all(abs(a - b) < TOLERANCE for a, b in zip(die, plan["die"])),
                 "die %s, planned %s" % (die, plan["die"]))
    checks.check("core inside die", inside(core, die), "core %s" % core)
    stack = [regions["south_spine"]] + regions["partitions"] + [regions["fit"], regions["north_band"]]
    checks.check("regions inside core", all(inside(box, core) for box in stack),
                 "spine, partitions, fit region and north band within %s" % core)
    spine, band = regions["south_spine"], regions["north_band"]
    for box in regions["partitions"] + [regions["fit"]]:
        checks.check("column between spine and band", box[1] >= spine[3] - TOLERANCE and box[3] <= band[1] + TOLERANCE,
                     "%s, spine top %s, band bottom %s" % (box, spine[3], band[1]))
    for channel in regions["channels"]:
        width = channel[2] - channel[0]
        checks.check("channel width", 0 < width <= regions["max_channel"] + TOLERANCE,
                     "%.2f um at x %.2f, at most %.2f" % (width, channel[0], regions["max_channel"]))
    columns = sorted(regions["partitions"] + [regions["fit"]])
    for left, right in zip(columns, columns[1:]):
        checks.check("columns apart", left[2] <= right[0] + TOLERANCE and right[0] - left[2] <= regions["max_channel"] + TOLERANCE,
                     "gap %.2f um between x %.2f and %.2f" % (right[0] - left[2], left[2], right[0]))
    blocks = {c["name"]: c for c in design["components"]}
    for index, box in enumerate(regions["partitions"]):
        name = "u_probe%d" % index
        component = blocks.get(name)
        good = component is not None and abs(component["x"] - box[0]) < TOLERANCE and abs(component["y"] - box[1]) < TOLERANCE
        checks.check("partition %s" % name, good, "at %s %s, planned %s %s" % (
            component["x"] if component else "-", component["y"] if component else "-", box[0], box[1]))


def check_ties(checks, design):
    """Pins on every tie net, the tie's own output left out."""
    ties = [c for c in design["components"] if c["master"] in TIE_OUTPUTS]
    if design["nets"] is None:
        checks.check("tie nets", False, "cannot read the nets of %d tie cells" % len(ties))
        return
    pins = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pins.setdefault((component, pin), net)
    counts = {}
    for tie in ties:
        net = pins.get((tie["name"], TIE_OUTPUTS[tie["master"]]))
        counts[tie["name"]] = 0 if net is None else len(design["nets"][net]) - 1
    over = sorted((n, name) for name, n in counts.items() if n > TIE_PINS_MAX)
    checks.check("tie nets", bool(ties) and not over,
                 "%d tie cells, at most %d pins a tie, %d over %d%s" % (
                     len(ties), max(counts.values(), default=0), len(over), TIE_PINS_MAX,
                     ", such as %s with %d" % (over[-1][1], over[-1][0]) if over else ""))


def check_spares(checks, design, sizes, settings, blocks):
    """Spare clusters complete, fixed, within their area share, and near every register."""
    block_names = {c["name"] for c in blocks}
    cells = [c for c in design["components"] if c["name"] not in block_names and c["x"] is not None]
    clusters = {}
    for cell in cells:
        match = SPARE_NAME.match(cell["name"])
        if match:
            clusters.setdefault(int(match.group(1)), []).append(cell)
    if not clusters:
        checks.check("spare clusters", False, "no cell named spare_<cluster>_<role>_<n>")
        return
    broken = []
    for index, members in sorted(clusters.items()):
        mix = {}
        for cell in members:
            mix[cell["master"]] = mix.get(cell["master"], 0) + 1
        if mix != SPARE_MIX or any(cell["status"] not in ("FIRM", "FIXED") for cell in members):
            broken.append(index)
    checks.check("spare clusters", not broken,
                 "%d clusters of %d cells, %d not of the mix or not fixed%s" % (
                     len(clusters), sum(SPARE_MIX.values()), len(broken),
                     ", such as spare_%d" % broken[0] if broken else ""))

    spare_area = sum(area(footprint(c, sizes)) for members in clusters.values() for c in members)
    cell_area = sum(area(footprint(c, sizes)) for c in cells if c["master"] in sizes and not FILL.match(c["master"]))
    share = spare_area / cell_area if cell_area else 0.0
    checks.check("spare area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 "%.1f um2, %.2f%% of %.1f um2 of standard cells, within %.1f%% to %.1f%%" % (
                     spare_area, 100 * share, cell_area, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))

    if "FCP_SPARE_REACH" not in settings:
        checks.check("spare reach", False, "no FCP_SPARE_REACH in the settings")
        return
    reach = float(settings["FCP_SPARE_REACH"])
    middles = []
    for members in clusters.values():
        boxes = [footprint(c, sizes) for c in members]
        middles.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    registers = [c for c in cells if REGISTER.match(c["master"]) and not SPARE_NAME.match(c["name"])
                 and c["master"] in sizes]
    far = []
    worst = 0.0
    for cell in registers:
        box = footprint(cell, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - mx) + abs(y - my) for mx, my in middles)
        worst = max(worst, distance)
        if distance > reach:
            far.append(cell["name"])
    checks.check("spare reach", bool(registers) and not far,
                 "%d registers, farthest %.1f um from a cluster, %d beyond %.0f um%s" % (
                     len(registers), worst, len(far), reach, ", such as %s" % far[0] if far else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", type=Path, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("def_file", type=Path, help="the placed design")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--settings", nargs="+", default=[], help="the flow's config.mk files")
    parser.add_argument("--spares", action="store_true", help="also the tie nets and the spare clusters")
    parser.add_argument("--spares-only", action="store_true",
                        help="only the tie nets and spare clusters, as on a routed design")
    args = parser.parse_args()

    try:
        plan = json.loads(args.plan.read_text())
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.settings)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1

    checks = Checks()
    print("plan %s, design %s" % (args.plan, args.def_file))
    blocks = check_macros(checks, plan, design, sizes)
    if args.spares or args.spares_only:
        check_ties(checks, design)
        check_spares(checks, design, sizes, settings, blocks)
    if args.spares_only:
        print("%d checks, %d missed" % (checks.count, checks.misses))
        return 1 if checks.misses else 0
    check_cells(checks, plan, design, sizes, blocks)
    check_clock_gates(checks, plan, design)
    check_pins(checks, plan, design)
    check_layers(checks, plan, design, settings)
    check_regions(checks, plan, design)
    print("%d checks, %d missed" % (checks.count, checks.misses))
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
