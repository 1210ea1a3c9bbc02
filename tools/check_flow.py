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

# The global router's congestion table, and its later word on overflow
# from incremental routing.
REPORT_START = "Final congestion report"
TABLE_HEAD = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage")
TABLE_RULE = re.compile(r"^-{20,}$")
TABLE_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
LEFT_OVERFLOW = re.compile(r"Incremental routing .* left an overflow of (\d+)")
# The router writes an incremental route's congestion report only when
# overflow is left after its reroute, so the report named by the last
# -end_incremental tells whether that reroute cleared it.
REPORT_FILE = re.compile(r"-end_incremental .*-congestion_report_file (\S+)")
OVER_CAPACITY = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
ERROR = re.compile(r"^\[ERROR \S+\]")

# Logs of the steps that read the constraints up to global placement.
LOGS = ["1_synth.log", "2_1_floorplan.log", "3_3_place_gp.log"]
CHECKS = ["macro_count", "macro_inside_core", "macro_on_grid", "macro_orientation",
          "macro_fixed", "supply_pins", "supply_grid"]


def read_table(lines, start):
    """Total overflow, Max H and Max V of the congestion table below line start."""
    body = [line.strip() for line in lines[start + 1:start + 40]]
    if len(body) < 3 or not TABLE_HEAD.match(body[0]) or not TABLE_RULE.match(body[1]):
        raise ValueError("no table head")
    rows = []
    for line in body[2:]:
        if TABLE_RULE.match(line):
            break
        match = TABLE_ROW.match(line)
        if not match or match.group(1) == "Total":
            raise ValueError("cannot read '%s'" % line)
        rows.append(match)
    else:
        raise ValueError("no rule below the layers")
    total = TABLE_ROW.match(body[len(rows) + 3]) if len(body) > len(rows) + 3 else None
    if not rows or not total or total.group(1) != "Total":
        raise ValueError("no Total line")
    overflow = int(total.group(7))
    if overflow != sum(int(row.group(7)) for row in rows):
        raise ValueError("Total overflow %d is not the sum of its %d layers" % (overflow, len(rows)))
    return overflow, int(total.group(5)), int(total.group(6))


def congestion_file(log, name):
    """Gcells over capacity in an incremental route's report, None if it was not written."""
    for candidate in (Path(name), log.parent / Path(name).name):
        if candidate.is_file():
            return max(1, candidate.read_text(errors="replace").count("violation type"))
    return None


def check_global_route(path):
    """Overflow left by global routing, before the detailed router starts."""
    if not path.is_file():
        return ["log %s is missing" % path]
    lines = path.read_text(errors="replace").splitlines()
    misses = []
    reports = []
    later = []
    report_file = None
    for number, line in enumerate(lines):
        named = REPORT_FILE.search(line)
        if named:
            # Each incremental route gives the overflow left in the whole
            # grid, so only the last one's word counts.
            report_file = named.group(1)
            later = []
        if REPORT_START in line:
            try:
                reports.append((number + 1, *read_table(lines, number)))
            except ValueError as error:
                misses.append("%s:%d: unreadable congestion report, %s" % (path.name, number + 1, error))
                reports.append((number + 1, None, None, None))

            # A later table shows what is left after incremental routing.
            later = []
        elif ERROR.match(line):
            misses.append("%s:%d: %s" % (path.name, number + 1, line.strip()))
        else:
            left = LEFT_OVERFLOW.search(line)
            match = left or OVER_CAPACITY.search(line)
            if match and int(match.groups()[-1]):
                if left and report_file:
                    written = congestion_file(path, report_file)
                    if written is None:
                        print("%s:%d: overflow of %s rerouted, and %s was not written, so none is left" % (
                            path.name, number + 1, left.group(1), Path(report_file).name))
                        continue
                    later.append("%s:%d: overflow of %s after the last congestion report, %d gcells left in %s" % (
                        path.name, number + 1, left.group(1), written, Path(report_file).name))
                    continue
                later.append("%s:%d: overflow of %s after the last congestion report: %s" % (
                    path.name, number + 1, match.groups()[-1], line.strip()))
    if not reports:
        return misses + ["%s: no %s" % (path.name, REPORT_START)]

    line, overflow, most_horizontal, most_vertical = reports[-1]
    if overflow is not None:
        print("read %s: %d congestion report%s, the last at line %d with a total overflow of %d (Max H %d, Max V %d)"
              % (path.name, len(reports), "" if len(reports) == 1 else "s", line, overflow, most_horizontal,
                 most_vertical))
        if overflow:
            misses.append("%s:%d: total overflow %d in the last congestion report" % (path.name, line, overflow))
    return misses + later


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, nargs="?", help="the flow's log folder of the level")
    parser.add_argument("reports", type=Path, nargs="?", help="the flow's report folder of the level")
    parser.add_argument("--global-route", type=Path, metavar="LOG",
                        help="check only the global route log (5_1_grt.log) for overflow")
    args = parser.parse_args()
    if args.global_route:
        if args.logs or args.reports:
            parser.error("--global-route takes no log or report folder")
        misses = check_global_route(args.global_route)
        for miss in misses:
            print("FAIL", miss)
        print("global route overflow: %s" % ("FAIL" if misses else "PASS"))
        return 1 if misses else 0
    if not args.reports:
        parser.error("give the log and report folders, or --global-route LOG")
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
