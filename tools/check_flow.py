#!/usr/bin/env python3
"""Holds a placement run to its own reports and logs.

Fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro placement or an unconnected supply, and on any report or log
that is missing or cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

# The placer's messages for an SDC object that matches nothing, for an
# exception whose lists came out empty, and for one whose objects are gone.
# The scan swap drops exceptions on purpose between its own begin and end
# lines, where it reads the constraints again.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (.* not found\.|.* does nothing: .*|.* is dropped: .*)$")
SWAP_BEGIN = "scan swap: begin"
SWAP_END = "scan swap: end, constraints read again"
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.")
CHECK_LINE = re.compile(r"^(PASS|FAIL) (\w+) ?(.*)$")

# Logs of the steps that read the constraints up to global placement.
LOGS = ["1_synth.log", "2_1_floorplan.log", "3_3_place_gp.log"]
CHECKS = ["macro_count", "macro_inside_core", "macro_on_grid", "macro_orientation",
          "macro_fixed", "supply_pins", "supply_grid"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, help="the flow's log folder of the level")
    parser.add_argument("reports", type=Path, help="the flow's report folder of the level")
    args = parser.parse_args()
    misses = []

    # CONSTRAINTS THAT MATCH NOTHING
    for name in LOGS:
        path = args.logs / name
        if not path.is_file():
            misses.append("log %s is missing" % path)
            continue
        found = []
        swapping = False
        for line in path.read_text(errors="replace").splitlines():
            if line.startswith(SWAP_BEGIN):
                swapping = True
            elif line.startswith(SWAP_END):
                swapping = False
            elif UNMATCHED.search(line) and not swapping:
                found.append(line.strip())
        if swapping:
            misses.append("%s: the scan swap did not end" % name)
        print("read %s: %d unmatched constraint objects" % (name, len(found)))
        misses.extend("%s: %s" % (name, line) for line in found)

    # UNCONSTRAINED ENDPOINTS
    path = args.reports / "fcp_check_setup.rpt"
    if not path.is_file():
        misses.append("report %s is missing" % path)
    else:
        counts = [int(m.group(1)) for m in map(UNCONSTRAINED.match, path.read_text().splitlines()) if m]
        print("read %s: %d unconstrained endpoints" % (path.name, sum(counts)))
        if sum(counts):
            misses.append("%d unconstrained endpoints (%s)" % (sum(counts), path))

    # MACROS AND SUPPLIES
    path = args.reports / "fcp_checks.rpt"
    if not path.is_file():
        misses.append("report %s is missing" % path)
    else:
        seen = set()
        for line in path.read_text().splitlines():
            match = CHECK_LINE.match(line)
            if not match:
                misses.append("%s: cannot read '%s'" % (path.name, line))
                continue
            seen.add(match.group(2))
            if match.group(1) == "FAIL":
                misses.append("%s %s" % (match.group(2), match.group(3)))
        for name in CHECKS:
            if name not in seen:
                misses.append("%s: no %s line" % (path.name, name))
        print("read %s: %d checks" % (path.name, len(seen)))

    for miss in misses:
        print("FAIL", miss)
    print("flow checks: %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
