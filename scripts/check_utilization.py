#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from check_floorplan import TOLERANCE, Checks, area, footprint, read_def, read_lef_sizes

UTILIZATION_BOUNDS = (0.535, 0.540)
MAX_CHANNEL_UM = 25.0

FILL_CELL = re.compile(r"^sg13g2_(fill|decap)")


# GEOMETRY
def clip(box, frame):
    return [max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3])]


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# UTILIZATION
def utilization_bounds(plan):
    """The plan's low and high bound on utilization after routing, or the specification's."""
    bounds = plan.get("utilization_bounds", list(UTILIZATION_BOUNDS))
    if (not isinstance(bounds, list) or len(bounds) != 2
            or not all(isinstance(value, (int, float)) and 0 < value < 1 for value in bounds)
            or bounds[0] > bounds[1]):
        raise ValueError("utilization_bounds %s is not a low and a high fraction" % json.dumps(bounds))
    return bounds


def check_utilization(checks, plan, bounds, design, sizes, cell_sizes):
    core = plan["core"]
    placed = [c for c in design["components"] if c["x"] is not None]
    unknown = sorted({c["master"] for c in placed if c["master"] not in sizes})
    if unknown:
        checks.check("cell masters known", False, "no size for %s" % " ".join(unknown))
        return
    macros = [footprint(c, sizes) for c in placed if c["master"] not in cell_sizes]
    cells = [c for c in placed if c["master"] in cell_sizes and not FILL_CELL.match(c["master"])]
    blocked = union_area([clip(box, core) for box in macros + plan["halos"]])
    free = area(core) - blocked
    cell_area = sum(area(footprint(c, sizes)) for c in cells)
    utilization = cell_area / free
    low, high = bounds
    if utilization < low:
        verdict = "under %.1f%%" % (100 * low)
    elif utilization > high:
        verdict = "over %.1f%%" % (100 * high)
    else:
        verdict = "within %.1f%% to %.1f%%" % (100 * low, 100 * high)
    checks.check("utilization", low <= utilization <= high,
                 "%.2f%%: %d cells of %.0f um2 in %.0f um2 of core less %d macros and their halos "
                 "(%.0f um2), %s" % (100 * utilization, len(cells), cell_area, free, len(macros), blocked, verdict))


# CHANNELS
# A partition's channel on each side runs to the nearest thing placed
# beside it over its height: another partition, an SRAM or a standard
# cell, fill included. Nothing can stand in a channel measured so, which
# makes it a plain routing channel.
def check_channels(checks, design, sizes, block):
    placed = [c for c in design["components"] if c["x"] is not None]
    unknown = sorted({c["master"] for c in placed if c["master"] not in sizes})
    if unknown:
        checks.check("cell masters known", False, "no size for %s" % " ".join(unknown))
        return
    partitions = sorted((c for c in placed if c["master"] == block), key=lambda c: c["x"])
    if len(partitions) < 2:
        checks.check("partitions", False, "%d instances of %s placed" % (len(partitions), block))
        return
    boxes = [(c["name"], footprint(c, sizes)) for c in placed]
    for partition in partitions:
        own = footprint(partition, sizes)
        beside = [(name, box) for name, box in boxes if name != partition["name"]
                  and min(box[3], own[3]) - max(box[1], own[1]) > TOLERANCE]
        west = [(own[0] - box[2], name) for name, box in beside if box[2] <= own[0] + TOLERANCE]
        east = [(box[0] - own[2], name) for name, box in beside if box[0] >= own[2] - TOLERANCE]
        overlaps = [name for name, box in beside if box[0] < own[2] - TOLERANCE and box[2] > own[0] + TOLERANCE]
        checks.check("%s overlaps" % partition["name"], not overlaps, "%d placed over it%s" % (
            len(overlaps), ", such as %s" % overlaps[0] if overlaps else ""))
        for side, gaps in (("west", west), ("east", east)):
            if not gaps:
                print("     %s %s: nothing beside it up to the die edge" % (partition["name"], side))
                continue
            width, name = min(gaps)
            checks.check("%s %s channel" % (partition["name"], side), width <= MAX_CHANNEL_UM + TOLERANCE,
                         "%.2f um to %s, at most %.0f" % (width, name, MAX_CHANNEL_UM))


def main():
    parser = argparse.ArgumentParser(description="Partition utilization and channels between partitions, routed")
    parser.add_argument("def_file", type=Path, help="the level's routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="the standard-cell LEF first, then macros and blocks")
    parser.add_argument("--plan", type=Path, help="floorplan.json of a partition: utilization")
    parser.add_argument("--block", help="the partition's name at the top: channels")
    args = parser.parse_args()
    if bool(args.plan) == bool(args.block):
        parser.error("give --plan for a partition or --block for the top")

    try:
        design = read_def(args.def_file)
        cell_sizes = read_lef_sizes(args.lef[:1])
        sizes = read_lef_sizes(args.lef)
        plan = json.loads(args.plan.read_text()) if args.plan else None
    except (OSError, ValueError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1
    if not cell_sizes or not design["components"]:
        print("FAIL cannot read the inputs: no cells in %s or no components in %s" % (args.lef[0], args.def_file))
        return 1

    checks = Checks()
    print("design %s" % args.def_file)
    if plan and not all(key in plan for key in ("core", "halos")):
        print("FAIL cannot read the inputs: %s has no core or halos" % args.plan)
        return 1
    if plan:
        try:
            bounds = utilization_bounds(plan)
        except ValueError as error:
            print("FAIL cannot read the inputs: %s in %s" % (error, args.plan))
            return 1
        check_utilization(checks, plan, bounds, design, sizes, cell_sizes)
    else:
        check_channels(checks, design, sizes, args.block)
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
