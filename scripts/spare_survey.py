#!/usr/bin/env python3
"""Tie cells, registers and room for spare cells on routed levels (run 039).

For each level given: the tie cells with their fanout, the distance to their
loads, what the loads are and how many ties would remain if constant pins of
one polarity shared a tie; the registers on a grid and the spare clusters
that would put every register within reach of one; the standard-cell area
and the share of it that spare clusters may take. For the partition also
its utilization, as scripts/check_utilization.py takes it, and the room
left within its bounds. Reads the routed DEF, the floorplan plan, the LEFs
and one Liberty file (which cells are registers). Prints tables; exits 1 on
an input it cannot read.
"""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from check_floorplan import area, footprint, read_def
from check_utilization import FILL_CELL, clip, union_area, utilization_bounds

# TIES
# The kit's tie cells are sg13g2_tiehi (output L_HI) and sg13g2_tielo
# (output L_LO); a level's ties are its components of these masters.
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
FANOUT_BINS = [(0, 0, "0"), (1, 1, "1"), (2, 2, "2"), (3, 4, "3-4"), (5, 8, "5-8"), (9, None, ">8")]
DISTANCE_BINS = [(0, 5, "<5"), (5, 10, "5-10"), (10, 20, "10-20"), (20, 50, "20-50"), (50, 100, "50-100"),
                 (100, None, ">100")]

# REGISTERS
# A register is a cell with an ff or latch group in the Liberty file. The
# integrated clock gates (clock_gating_integrated_cell: sg13g2_lgcp_1 and
# sg13g2_slgcp_1) hold their latch in a statetable; they are left out even
# if a Liberty file gives them a latch group.
# Tap cells: the kit has none; cell_counts.py names them TAP_<N>, and any so
# named would be left out of the cell area with the fill and decap cells.
TAP_NAME = re.compile(r"^TAP_")
GRID_UM = 100.0


def fail(message):
    raise ValueError(message)


# READERS
def read_lef(paths):
    """Macros of LEF files: class, size, origin and each signal pin's direction and bounding box."""
    macros = {}
    for path in paths:
        found = 0
        macro = pin = None
        in_port = False
        for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = macros[words[1]] = {"name": words[1], "class": None, "size": None,
                                                "origin": (0.0, 0.0), "pins": {}, "file": path}
                    found += 1
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = macro["pins"][words[1]] = {"direction": None, "use": "SIGNAL", "box": None}
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        if macro["size"] is None:
                            fail("%s: MACRO %s has no SIZE" % (path, macro["name"]))
                        macro = None
                elif words[0] == "PORT" and pin is not None:
                    in_port = True
                elif words == ["END"] and in_port:
                    in_port = False
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = words[1]
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif pin is not None and in_port and words[0] == "RECT":
                    # RECT [MASK n] x1 y1 x2 y2 ;
                    x1, y1, x2, y2 = [float(w) for w in words[-5:-1]]
                    box = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                    old = pin["box"]
                    pin["box"] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                          max(old[2], box[2]), max(old[3], box[3])]
            except (IndexError, ValueError) as error:
                fail("%s:%d: cannot read '%s' (%s)" % (path, number, line.strip(), error))
        if not found:
            fail("%s: no MACRO" % path)
    return macros


def read_registers(path):
    """Cells of a Liberty file with an ff or latch group, less the clock gates; and the clock gates."""
    registers, gates = set(), set()
    cell = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
            registers.add(cell)
        elif cell and "clock_gating_integrated_cell" in line:
            gates.add(cell)
    if not registers:
        fail("%s: no cell with an ff or latch group" % path)
    return registers - gates, gates


# GEOMETRY
def pin_point(component, macro, pin_name):
    """Centre of a pin's shapes on the die, after the component's orientation."""
    pin = macro["pins"].get(pin_name)
    if pin is None or pin["box"] is None:
        fail("no shape for pin %s of %s (%s)" % (pin_name, macro["name"], component["name"]))
    width, height = macro["size"]
    px = (pin["box"][0] + pin["box"][2]) / 2 + macro["origin"][0]
    py = (pin["box"][1] + pin["box"][3]) / 2 + macro["origin"][1]
    orient = component["orient"]
    local = {"R0": (px, py), "R180": (width - px, height - py), "MY": (width - px, py),
             "MX": (px, height - py), "R90": (height - py, px), "R270": (py, width - px),
             "MXR90": (py, px), "MYR90": (height - py, width - px)}
    if orient not in local:
        fail("%s: unknown orientation %s" % (component["name"], orient))
    x, y = local[orient]
    return component["x"] + x, component["y"] + y


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def fanout_label(count):
    """Bin of a whole count; the bounds of FANOUT_BINS are inclusive."""
    for low, high, label in FANOUT_BINS:
        if low <= count and (high is None or count <= high):
            return label
    fail("no fanout bin for %d" % count)


def distance_label(distance):
    """Bin of a distance; the bins of DISTANCE_BINS hold their low bound, not their high one."""
    for low, high, label in DISTANCE_BINS:
        if low <= distance and (high is None or distance < high):
            return label
    fail("no distance bin for %g" % distance)


# OUTPUT
def table(title, header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    lines = ["", title]
    for number, row in enumerate(cells):
        lines.append("  " + "  ".join(value.rjust(widths[i]) if i else value.ljust(widths[i])
                                      for i, value in enumerate(row)))
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    print("\n".join(lines))


def um2(value):
    return "{:,.1f}".format(value)


# LEVEL
class Level:
    def __init__(self, name, def_path, plan_path, macros, cell_masters):
        self.name = name
        self.def_path = def_path
        self.design = read_def(def_path)
        self.plan = json.loads(Path(plan_path).read_text())
        for key in ("core", "halos", "keepouts"):
            if key not in self.plan:
                fail("%s has no %s" % (plan_path, key))
        if not self.design["components"]:
            fail("%s: no components" % def_path)
        if not self.design["nets"]:
            fail("%s: no NETS section" % def_path)
        unknown = sorted({c["master"] for c in self.design["components"] if c["master"] not in macros})
        if unknown:
            fail("%s: no LEF macro for %s" % (def_path, " ".join(unknown)))
        unplaced = [c["name"] for c in self.design["components"] if c["x"] is None]
        if unplaced:
            fail("%s: %d components unplaced, such as %s" % (def_path, len(unplaced), unplaced[0]))
        self.macros = macros
        self.sizes = {name: macro["size"] for name, macro in macros.items()}
        self.components = {c["name"]: c for c in self.design["components"]}
        self.pins = {p["name"]: p for p in self.design["pins"]}
        self.cells = [c for c in self.design["components"] if c["master"] in cell_masters]
        self.blocks = [c for c in self.design["components"] if c["master"] not in cell_masters]
        self.net_of = {}
        for net, connections in self.design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def point(self, connection):
        """Where a net's connection is: a component's pin, or a port ('PIN', name)."""
        owner, pin = connection
        if owner == "PIN":
            port = self.pins.get(pin)
            if port is None or port["x"] is None:
                fail("%s: port %s has no place" % (self.def_path, pin))
            return port["x"], port["y"]
        component = self.components.get(owner)
        if component is None:
            fail("%s: net connection to unknown component %s" % (self.def_path, owner))
        return pin_point(component, self.macros[component["master"]], pin)

    def blocked_boxes(self):
        """Macros and partitions as placed, the plan's halos and keep-outs (channels at the top)."""
        return ([footprint(c, self.sizes) for c in self.blocks] + [list(b) for b in self.plan["halos"]]
                + [list(b) for b in self.plan["keepouts"]])

    def region(self, point):
        regions = self.plan.get("regions", {})
        for key in ("north_band", "south_spine", "fit"):
            box = regions.get(key)
            if box and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                return key.replace("_", " ")
        for key in ("channels", "partitions"):
            for number, box in enumerate(regions.get(key, [])):
                if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                    return "%s %d" % (key[:-1], number)
        return "core"


# TIE CELLS
def load_kind(level, connection):
    owner, pin = connection
    if owner == "PIN":
        return "port", "-", pin
    master = level.components[owner]["master"]
    base = re.sub(r"\[\d+\]$", "[*]", pin)
    if master.startswith("RM_IHPSG13"):
        return "SRAM pin", master, base
    if master in level.macros and level.macros[master]["class"] == "BLOCK":
        return "partition pin", master, base
    return "standard cell", master, pin


def share_ties(points, distance, most):
    """Greedy grouping: from the lowest-left pin not yet served, a tie at that pin takes it and up to
    most - 1 of the nearest other pins within distance. Returns the number of ties."""
    order = sorted(range(len(points)), key=lambda i: (points[i][0], points[i][1]))
    served = [False] * len(points)
    ties = 0
    for seed in order:
        if served[seed]:
            continue
        near = sorted((manhattan(points[seed], points[i]), i) for i in order
                      if not served[i] and i != seed and manhattan(points[seed], points[i]) <= distance)
        for _, i in [(0.0, seed)] + near[:most - 1]:
            served[i] = True
        ties += 1
    return ties


def survey_ties(level, distances, most):
    ties = sorted((c for c in level.cells if TIE.match(c["master"])), key=lambda c: c["name"])
    print("\n%s: TIE CELLS" % level.name.upper())
    if not ties:
        print("  no tie cells")
        return {}
    fanouts = Counter()
    distance_bins = Counter()
    distance_by_kind = defaultdict(list)
    kinds = Counter()
    loads_by_polarity = defaultdict(list)
    ties_by_polarity = Counter()
    area_by_polarity = {}
    all_distances = []
    unconnected = []
    wide = []
    for tie in ties:
        macro = level.macros[tie["master"]]
        polarity = "hi" if "tiehi" in tie["master"] else "lo"
        ties_by_polarity[polarity] += 1
        area_by_polarity[polarity] = macro["size"][0] * macro["size"][1]
        outputs = [p for p, info in macro["pins"].items() if info["direction"] == "OUTPUT"]
        if len(outputs) != 1:
            fail("%s: %d output pins" % (tie["master"], len(outputs)))
        net = level.net_of.get((tie["name"], outputs[0]))
        loads = [c for c in level.design["nets"].get(net, []) if c != (tie["name"], outputs[0])] if net else []
        fanouts[fanout_label(len(loads))] += 1
        if not loads:
            unconnected.append(tie["name"])
        if len(loads) > most:
            wide.append("%s (%d)" % (tie["name"], len(loads)))
        source = level.point((tie["name"], outputs[0]))
        for load in loads:
            where = level.point(load)
            distance = manhattan(source, where)
            kind, master, pin = load_kind(level, load)
            kinds[(kind, master, pin, polarity)] += 1
            distance_by_kind[kind].append(distance)
            distance_bins[distance_label(distance)] += 1
            all_distances.append(distance)
            loads_by_polarity[polarity].append(where)

    tie_area = sum(ties_by_polarity[p] * area_by_polarity[p] for p in ties_by_polarity)
    table("%s: tie cells (%s)" % (level.name, level.def_path), ["polarity", "ties", "area_um2", "load pins"],
          [["tie%s" % p, ties_by_polarity[p], um2(ties_by_polarity[p] * area_by_polarity[p]),
            len(loads_by_polarity[p])] for p in sorted(ties_by_polarity)]
          + [["all", len(ties), um2(tie_area), len(all_distances)]])
    table("%s: load pins per tie net" % level.name, ["load pins"] + [b[2] for b in FANOUT_BINS],
          [["ties"] + [fanouts[b[2]] for b in FANOUT_BINS]])
    if unconnected:
        print("  ties with no load: %s" % " ".join(unconnected[:8]))
    if wide:
        print("  ties with more than %d loads: %s" % (most, ", ".join(wide)))
    all_distances.sort()
    table("%s: Manhattan distance from the tie's output pin to each load pin, um" % level.name,
          ["distance"] + [b[2] for b in DISTANCE_BINS] + ["median", "mean", "max"],
          [["load pins"] + [distance_bins[b[2]] for b in DISTANCE_BINS]
           + ["%.1f" % all_distances[len(all_distances) // 2], "%.1f" % (sum(all_distances) / len(all_distances)),
              "%.1f" % all_distances[-1]]])
    table("%s: distance by kind of load, um" % level.name, ["load", "pins", "median", "max"],
          [[kind, len(values), "%.1f" % sorted(values)[len(values) // 2], "%.1f" % max(values)]
           for kind, values in sorted(distance_by_kind.items())])
    rows = []
    for (kind, master, pin, polarity), count in sorted(kinds.items(), key=lambda item: (item[0][0], -item[1],
                                                                                          item[0][1:])):
        rows.append([kind, master, pin, "tie%s" % polarity, count])
    table("%s: what the ties drive (SRAM and partition pins by name, buses as [*])" % level.name,
          ["load", "master", "pin", "tie", "pins"], rows)

    shared = {}
    rows = []
    for distance in distances:
        left = {p: share_ties(loads_by_polarity[p], distance, most) for p in sorted(loads_by_polarity)}
        after = sum(left.values()) + sum(ties_by_polarity[p] for p in ties_by_polarity if p not in left)
        back = sum((ties_by_polarity[p] - left.get(p, ties_by_polarity[p])) * area_by_polarity[p]
                   for p in ties_by_polarity)
        shared[distance] = (after, back)
        rows.append(["%g" % distance, len(ties), " + ".join("%s %d" % ("tie" + p, left[p]) for p in left),
                     after, len(ties) - after, um2(back)])
    table("%s: ties if constant pins of one polarity share a tie, at most %d pins a tie, each within D "
          "of it (greedy, tie at the group's first pin)" % (level.name, most),
          ["D_um", "ties now", "ties shared", "ties", "fewer", "area back um2"], rows)
    print("  at least %d ties at any distance (%s pins a tie)" % (
        sum(-(-len(loads_by_polarity[p]) // most) for p in loads_by_polarity), most))
    return {"ties": len(ties), "area": tie_area, "shared": shared}


# REGISTERS AND SPARE CLUSTERS
def cover(points, candidates, reach):
    """Greedy set cover: candidate centres, each taken where it covers most registers not yet covered."""
    points = numpy.asarray(points)
    candidates = numpy.asarray(candidates)
    covers = numpy.zeros((len(candidates), len(points)), dtype=bool)
    for start in range(0, len(candidates), 1000):
        chunk = candidates[start:start + 1000]
        covers[start:start + 1000] = (numpy.abs(chunk[:, None, 0] - points[None, :, 0])
                                      + numpy.abs(chunk[:, None, 1] - points[None, :, 1])) <= reach
    open_points = numpy.ones(len(points), dtype=bool)
    chosen = []
    while open_points.any():
        gains = covers[:, open_points].sum(axis=1)
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            break
        chosen.append(best)
        open_points &= ~covers[best]
    # A centre whose registers all lie within reach of other centres taken is dropped, latest first.
    picked = len(chosen)
    for best in list(reversed(chosen)):
        others = [c for c in chosen if c != best]
        if others and not (covers[best] & ~covers[others].any(axis=0)).any():
            chosen.remove(best)
    rows = []
    served = numpy.zeros(len(points), dtype=bool)
    for best in chosen:
        rows.append((tuple(candidates[best]), int((covers[best] & ~served).sum()), int(covers[best].sum())))
        served |= covers[best]
    return rows, int(open_points.sum()), picked


def spread_bound(points, reach):
    """Registers pairwise more than 2 * reach apart: no centre covers two of them, so at least as many
    clusters are needed."""
    picked = []
    for point in sorted(points):
        if all(manhattan(point, other) > 2 * reach for other in picked):
            picked.append(point)
    return len(picked)


def regular_grid(points, box, reach, blocked):
    """Smallest k x m grid of centres over the box such that every register lies within reach of the
    centre of its grid cell. Returns (count, k, m, blocked centres) or None."""
    points = numpy.asarray(points)
    width, height = box[2] - box[0], box[3] - box[1]
    best = None
    for k in range(1, 80):
        for m in range(1, 40):
            if best and k * m >= best[0]:
                break
            pitch_x, pitch_y = max(width, 1e-9) / k, max(height, 1e-9) / m
            ix = numpy.clip(((points[:, 0] - box[0]) / pitch_x).astype(int), 0, k - 1)
            iy = numpy.clip(((points[:, 1] - box[1]) / pitch_y).astype(int), 0, m - 1)
            dx = numpy.abs(points[:, 0] - (box[0] + (ix + 0.5) * pitch_x))
            dy = numpy.abs(points[:, 1] - (box[1] + (iy + 0.5) * pitch_y))
            if (dx + dy <= reach).all():
                centres = [(box[0] + (i + 0.5) * pitch_x, box[1] + (j + 0.5) * pitch_y)
                           for i in range(k) for j in range(m)]
                on_blocks = sum(1 for c in centres if any(b[0] < c[0] < b[2] and b[1] < c[1] < b[3]
                                                          for b in blocked))
                best = (k * m, k, m, on_blocks, pitch_x, pitch_y)
    return best


def survey_registers(level, registers, reach, lattice, margin, cluster_area):
    print("\n%s: REGISTERS AND SPARE CLUSTERS" % level.name.upper())
    members = [c for c in level.cells if c["master"] in registers]
    if not members:
        fail("%s: no registers" % level.def_path)
    points = [centre(footprint(c, level.sizes)) for c in members]
    masters = Counter(c["master"] for c in members)
    print("  registers: %d (%s)" % (len(members), ", ".join("%s %d" % item for item in sorted(masters.items()))))

    # GRID
    die = level.design["die"]
    columns = int(math.ceil((die[2] - die[0]) / GRID_UM))
    rows_count = int(math.ceil((die[3] - die[1]) / GRID_UM))
    counts = Counter((int((x - die[0]) // GRID_UM), int((y - die[1]) // GRID_UM)) for x, y in points)
    rows = []
    for j in reversed(range(rows_count)):
        rows.append(["%d-%d" % (die[1] + j * GRID_UM, min(die[3], die[1] + (j + 1) * GRID_UM))]
                    + [counts.get((i, j), 0) or "." for i in range(columns)])
    table("%s: registers by cell centre in %g x %g um bins (rows y in um from the top down, columns by the x "
          "of their west edge, um; . none)" % (level.name, GRID_UM, GRID_UM),
          ["y \\ x"] + ["%d" % (die[0] + i * GRID_UM) for i in range(columns)], rows)
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    box = [min(xs), min(ys), max(xs), max(ys)]
    print("  register bounding box (cell centres): x %.1f to %.1f, y %.1f to %.1f um (%.1f x %.1f um)" % (
        box[0], box[2], box[1], box[3], box[2] - box[0], box[3] - box[1]))

    # SET COVER ON THE LATTICE
    core = level.plan["core"]
    blocked = [grow(b, margin) for b in level.blocked_boxes()]
    candidates = []
    x = core[0] + margin
    while x <= core[2] - margin + 1e-6:
        y = core[1] + margin
        while y <= core[3] - margin + 1e-6:
            if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocked):
                candidates.append((round(x, 2), round(y, 2)))
            y += lattice
        x += lattice
    if not candidates:
        fail("%s: no candidate centre in the core" % level.name)
    chosen, uncovered, picked = cover(points, candidates, reach)
    bound = spread_bound(points, reach)
    rows = [[n + 1, "%.1f" % c[0], "%.1f" % c[1], level.region(c), gain, total]
            for n, (c, gain, total) in enumerate(chosen)]
    table("%s: spare cluster centres, greedy set cover, every register within %g um (Manhattan); candidates on "
          "a %g um lattice in the core, %g um or more from macros, partitions, halos and keep-outs (%d "
          "candidates)" % (level.name, reach, lattice, margin, len(candidates)),
          ["cluster", "x_um", "y_um", "region", "registers added", "registers within reach"], rows)
    print("  %s: %d clusters cover %d of %d registers%s (the greedy cover took %d, %d of them were left "
          "redundant by later ones); at least %d are needed (%d registers lie pairwise more than %g um apart)" % (
              level.name, len(chosen), len(points) - uncovered, len(points),
              ", %d out of reach of every candidate" % uncovered if uncovered else "", picked,
              picked - len(chosen), bound, bound, 2 * reach))
    regions = Counter(level.region(p) for p in points)
    print("  %s: registers by region: %s" % (level.name, ", ".join("%s %d" % item for item in sorted(regions.items()))))
    grid = regular_grid(points, box, reach, level.blocked_boxes())
    if grid:
        print("  %s: a regular grid over the register bounding box needs %d x %d = %d clusters (pitch %.1f x "
              "%.1f um); %d of its centres fall on a macro, partition, halo or keep-out" % (
                  level.name, grid[1], grid[2], grid[0], grid[4], grid[5], grid[3]))

    # STANDARD-CELL AREA
    counted = [c for c in level.cells if not FILL_CELL.match(c["master"]) and not TAP_NAME.match(c["name"])]
    left_out = Counter(c["master"] for c in level.cells
                       if FILL_CELL.match(c["master"]) or TAP_NAME.match(c["name"]))
    cell_area = sum(area(footprint(c, level.sizes)) for c in counted)
    low, high = 0.01 * cell_area, 0.025 * cell_area
    table("%s: standard-cell area and the share for spare clusters of %g um2" % (level.name, cluster_area),
          ["cells", "area_um2", "1%_um2", "2.5%_um2", "clusters in 1% to 2.5%", "clusters by cover",
           "their area_um2"],
          [[len(counted), um2(cell_area), um2(low), um2(high),
            "%d to %d" % (int(low // cluster_area), int(high // cluster_area)), len(chosen),
            um2(len(chosen) * cluster_area)]])
    print("  left out of the area: %s; tap cells: %d (the kit has none)" % (
        ", ".join("%d %s" % (n, m) for m, n in sorted(left_out.items())) or "nothing",
        sum(1 for c in level.cells if TAP_NAME.match(c["name"]))))
    return {"registers": len(points), "clusters": len(chosen), "bound": bound, "grid": grid,
            "cell_area": cell_area}


# PARTITION UTILIZATION
# As scripts/check_utilization.py: standard cells of the first LEF less
# fill and decap, over the core less the union of the macros and the plan's
# halos, clipped to the core.
def survey_utilization(level, cell_masters, ties, clusters, cluster_area):
    print("\n%s: UTILIZATION (scripts/check_utilization.py's definition)" % level.name.upper())
    core = level.plan["core"]
    low, high = utilization_bounds(level.plan)
    macros = [footprint(c, level.sizes) for c in level.design["components"] if c["master"] not in cell_masters]
    cells = [c for c in level.design["components"]
             if c["master"] in cell_masters and not FILL_CELL.match(c["master"])]
    blocked = union_area([clip(box, core) for box in macros + level.plan["halos"]])
    free = area(core) - blocked
    cell_area = sum(area(footprint(c, level.sizes)) for c in cells)
    utilization = cell_area / free
    under_high = high * free - cell_area
    over_low = cell_area - low * free
    table("%s: utilization and room" % level.name,
          ["cells", "cell area um2", "free core um2", "utilization", "room under %.1f%% um2" % (100 * high),
           "above %.1f%% um2" % (100 * low), "clusters in the room"],
          [[len(cells), um2(cell_area), um2(free), "%.2f%%" % (100 * utilization), um2(under_high), um2(over_low),
            int(max(under_high, 0) // cluster_area)]])
    if ties:
        rows = []
        added = clusters * cluster_area
        for distance, (after, back) in sorted(ties["shared"].items()):
            rows.append(["%g" % distance, after, um2(back), um2(under_high + back),
                         int(max(under_high + back, 0) // cluster_area),
                         "%.2f%%" % (100 * (cell_area - back) / free),
                         "%.2f%%" % (100 * (cell_area - back + added) / free)])
        table("%s: room with ties shared, and utilization with ties shared and the cover's %d clusters (%s um2) "
              "added" % (level.name, clusters, um2(added)),
              ["D_um", "ties", "area back um2", "room under %.1f%% um2" % (100 * high), "clusters in the room",
               "utilization, ties shared", "with the clusters"], rows)
    return {"utilization": utilization, "room": under_high, "above": over_low, "free": free}


def main():
    parser = argparse.ArgumentParser(description="Tie cells, registers and room for spare cells of routed levels")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "PLAN"),
                        help="a level: its name, routed DEF and floorplan.json")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="the standard-cell LEF first, then the SRAMs' and the partition's")
    parser.add_argument("--liberty", required=True, help="a standard-cell Liberty file: which cells are registers")
    parser.add_argument("--partition", help="the level whose utilization and room are reported")
    parser.add_argument("--share-distances", nargs="+", type=float, default=[20.0, 40.0, 60.0])
    parser.add_argument("--share-max", type=int, default=8, help="most constant pins a shared tie drives")
    parser.add_argument("--reach", type=float, default=250.0, help="Manhattan reach of a spare cluster, um")
    parser.add_argument("--lattice", type=float, default=10.0, help="pitch of the candidate centres, um")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="distance of a candidate centre from macros, halos, keep-outs and the core edge, um")
    parser.add_argument("--cluster-area", type=float, default=303.0, help="area of one spare cluster, um2")
    args = parser.parse_args()
    if args.partition and args.partition not in [level[0] for level in args.level]:
        parser.error("--partition must name a --level")

    try:
        cell_macros = read_lef(args.lef[:1])
        cell_masters = {name for name, macro in cell_macros.items() if macro["class"] == "CORE"}
        if not cell_masters:
            fail("%s: no CORE macro" % args.lef[0])
        macros = read_lef(args.lef)
        registers, gates = read_registers(args.liberty)
        levels = [Level(name, Path(def_path), Path(plan), macros, cell_masters)
                  for name, def_path, plan in args.level]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1

    print("spare survey: %s" % ", ".join("%s %s" % (level.name, level.def_path) for level in levels))
    print("registers: cells with an ff or latch group in %s, clock gates (%s) left out:\n  %s" % (
        args.liberty, " ".join(sorted(gates)) or "none", " ".join(sorted(registers))))
    summary = []
    try:
        for level in levels:
            ties = survey_ties(level, args.share_distances, args.share_max)
            found = survey_registers(level, registers, args.reach, args.lattice, args.margin, args.cluster_area)
            room = None
            if level.name == args.partition:
                room = survey_utilization(level, cell_masters, ties, found["clusters"], args.cluster_area)
            summary.append((level, ties, found, room))
    except (ValueError, KeyError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1

    rows = []
    for level, ties, found, room in summary:
        shared = " / ".join("%d" % ties["shared"][d][0] for d in args.share_distances) if ties else "-"
        rows.append([level.name, ties.get("ties", 0), um2(ties.get("area", 0)), shared, found["registers"],
                     found["clusters"], found["bound"], found["grid"][0] if found["grid"] else "-",
                     um2(found["cell_area"]), "%.2f%%, %s" % (100 * room["utilization"], um2(room["room"]))
                     if room else "-"])
    table("SUMMARY", ["level", "ties", "tie area um2", "ties shared at %s um" % " / ".join(
        "%g" % d for d in args.share_distances), "registers", "clusters (cover)", "at least", "clusters (grid)",
        "cell area um2", "utilization, room um2"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
