#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from check_floorplan import footprint, inside, read_def, read_lef_sizes

MAX_SHARE = 0.08

# The repair names every cell it adds for hold "hold<N>". Delay cells are
# kept from synthesis, so any left in the layout came from a repair too.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
# The spare clusters' delay cells wait for a later fix and are no hold fix.
SPARE_NAME = re.compile(r"^spare_\d+_")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)")


def main():
    parser = argparse.ArgumentParser(description="Hold-fix cells as a share of a level's standard-cell area")
    parser.add_argument("def_file", type=Path, help="the level's routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="the standard-cell LEF")
    parser.add_argument("--band", type=Path, help="floorplan plan whose north band is also counted on its own")
    parser.add_argument("--max-share", type=float, help="a tighter aim than the specification's limit, in percent")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
    except (OSError, ValueError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1
    if not sizes:
        print("FAIL cannot read the inputs: no cell sizes in %s" % " ".join(args.lef))
        return 1

    # STANDARD CELLS
    # Masters outside the cell LEF are SRAMs and partitions.
    cells = [c for c in design["components"] if c["master"] in sizes and not FILL_CELL.match(c["master"])]
    if not cells:
        print("FAIL cannot read the inputs: %s holds no standard cells" % args.def_file)
        return 1
    blocks = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})

    def area(component):
        width, height = sizes[component["master"]]
        return width * height

    total = sum(area(c) for c in cells)
    fixes = [c for c in cells if (HOLD_NAME.match(c["name"]) or DELAY_CELL.match(c["master"]))
             and not SPARE_NAME.match(c["name"])]
    fixed = sum(area(c) for c in fixes)
    share = fixed / total

    print("design %s" % args.def_file)
    print("standard cells %d, %.0f um2, without fill; left out as blocks: %s" % (
        len(cells), total, " ".join(blocks) or "none"))
    print("  %-24s %-8s %6s %10s" % ("master", "named", "cells", "area_um2"))
    groups = {}
    for cell in fixes:
        key = (cell["master"], "hold" if HOLD_NAME.match(cell["name"]) else "other")
        groups.setdefault(key, []).append(cell)
    for (master, named), members in sorted(groups.items()):
        print("  %-24s %-8s %6d %10.1f" % (master, named, len(members), sum(area(c) for c in members)))
    passed = share < MAX_SHARE
    print("%s hold-fix share: %d cells, %.1f um2, %.2f%% of the standard-cell area (under %.0f%%)" % (
        "PASS" if passed else "FAIL", len(fixes), fixed, 100 * share, 100 * MAX_SHARE))
    if args.max_share is not None:
        aimed = 100 * share <= args.max_share
        print("%s hold-fix share aim: %.2f%% of the standard-cell area, at most %g%%" % (
            "PASS" if aimed else "FAIL", 100 * share, args.max_share))
        passed = aimed and passed
    if args.band:
        passed = count_band(args.band, cells, fixes, area, sizes) and passed
    return 0 if passed else 1


# NORTH BAND
# A cell counts when its whole footprint lies in the band. The band has no
# limit of its own, so only a band that cannot be read or holds no cells
# fails.
def count_band(plan_file, cells, fixes, area, sizes):
    try:
        band = [float(value) for value in json.loads(plan_file.read_text())["regions"]["north_band"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL north band: cannot read regions.north_band from %s: %s" % (plan_file, error))
        return False
    if len(band) != 4 or band[0] >= band[2] or band[1] >= band[3]:
        print("FAIL north band: %s is no rectangle in %s" % (band, plan_file))
        return False

    box = " ".join("%g" % value for value in band)
    members = [c for c in cells if c["x"] is not None and inside(footprint(c, sizes), band)]
    if not members:
        print("FAIL north band %s: holds no standard cells" % box)
        return False
    names = {c["name"] for c in members}
    band_fixes = [c for c in fixes if c["name"] in names]
    total = sum(area(c) for c in members)
    fixed = sum(area(c) for c in band_fixes)
    print("north band %s: %d standard cells, %.0f um2" % (box, len(members), total))
    print("  %-24s %-8s %6s %10s" % ("master", "named", "cells", "area_um2"))
    groups = {}
    for cell in band_fixes:
        key = (cell["master"], "hold" if HOLD_NAME.match(cell["name"]) else "other")
        groups.setdefault(key, []).append(cell)
    for (master, named), group in sorted(groups.items()):
        print("  %-24s %-8s %6d %10.1f" % (master, named, len(group), sum(area(c) for c in group)))
    print("PASS north band hold-fix cells: %d cells, %.1f um2, %.2f%% of the band's standard-cell area" % (
        len(band_fixes), fixed, 100 * fixed / total))
    return True


if __name__ == "__main__":
    sys.exit(main())
