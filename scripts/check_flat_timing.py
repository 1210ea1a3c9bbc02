#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
CHECKS = ("setup", "hold")


# READER
def read_result(path):
    """One session's file of scripts/flat_timing.tcl, as a dict."""
    result = {"path": str(path), "instances": [], "parasitics": {}, "slack": {}, "paths": {}, "arrivals": []}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("%s: cut off before its end line" % path)
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        kind = words[0] if words else ""
        if kind in ("mode", "corner") and len(words) == 2:
            result[kind] = words[1]
        elif kind == "annotation" and len(words) == 4:
            result["unannotated"], result["unloaded"], result["partial"] = map(int, words[1:])
        elif kind == "instance" and len(words) == 2:
            result["instances"].append(words[1])
        elif kind == "parasitics" and len(words) == 3:
            result["parasitics"][words[1]] = words[2]
        elif kind == "slack" and len(words) == 7:
            check, launch, capture, value, start, end = words[1:]
            result["slack"][(check, launch, capture)] = None if value == "none" else float(value)
            result["paths"][(check, launch, capture)] = (start, end)
        elif kind == "arrival" and len(words) == 8 and words[7] in ("flop", "latch", "sram"):
            clock, edge, pin, early, late, cell, sink = words[1:]
            result["arrivals"].append({
                "clock": clock, "edge": edge, "pin": pin, "cell": cell, "kind": sink,
                "early": None if early == "none" else float(early),
                "late": None if late == "none" else float(late)})
        elif kind == "pin_arrival" and len(words) == 5 and words[2].count("/") == 1:
            # Read in full by check_clocks.py
            continue
        else:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line))
    for key in ("mode", "corner", "unannotated"):
        if key not in result:
            raise ValueError("%s: no %s line" % (path, key))
    return result


def missing_parasitics(result, blocks):
    """Levels of a session that were timed without their parasitics."""
    missing = [] if "top" in result["parasitics"] else ["top"]
    missing += [name for name in result["instances"] if name not in result["parasitics"]]
    if result["unannotated"]:
        missing.append("%d drivers with loads" % result["unannotated"])
    if len(result["instances"]) != blocks:
        missing.append("%d partition instances found, %d expected" % (len(result["instances"]), blocks))
    return missing


def slack_text(value):
    return "none" if value is None else "%+.3f" % value


# TABLE
def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack by clock pair, mode and corner")
    parser.add_argument("results", nargs="+", type=Path, help="one file of scripts/flat_timing.tcl a mode and corner")
    parser.add_argument("--blocks", type=int, default=4, help="partition instances that must carry parasitics")
    parser.add_argument("--table", type=Path, help="CSV file for the hand-off")
    args = parser.parse_args()

    misses = []
    sessions = {}
    for path in args.results:
        try:
            result = read_result(path)
        except (OSError, ValueError) as error:
            print("FAIL cannot read %s" % error)
            return 1
        for level in missing_parasitics(result, args.blocks):
            misses.append("%s %s: no parasitics for %s" % (result["mode"], result["corner"], level))
        sessions[(result["mode"], result["corner"])] = result
        print("%s %s: %s, %d drivers without loads or parasitics, %d nets partly annotated" % (
            result["mode"], result["corner"], path, result["unloaded"], result["partial"]))

    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in sessions:
                misses.append("%s %s: no session" % (mode, corner))

    pairs = sorted({key[1:] for result in sessions.values() for key in result["slack"]})
    rows = []
    for launch, capture in pairs:
        for mode in MODES:
            row = [launch, capture, mode]
            for check in CHECKS:
                for corner in CORNERS:
                    session = sessions.get((mode, corner), {"slack": {}, "paths": {}})
                    value = session["slack"].get((check, launch, capture))
                    row.append(value)
                    if value is not None and value < 0:
                        misses.append("%s %s -> %s %s %s: %s ns, %s to %s" % (
                            check, launch, capture, mode, corner, slack_text(value),
                            *session["paths"][(check, launch, capture)]))
            rows.append(row)

    # A clock with no timed path to itself means a broken clock or link.
    for result in sessions.values():
        for launch, capture in pairs:
            if launch == capture and result["slack"].get(("setup", launch, capture)) is None:
                misses.append("%s %s: no setup path from %s to itself" % (result["mode"], result["corner"], launch))

    header = ["launch", "capture", "mode"] + ["%s_%s_ns" % (check, corner) for check in CHECKS for corner in CORNERS]
    widths = [9, 9, 8] + [13] * 6
    print(" ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        cells = row[:3] + [slack_text(value) for value in row[3:]]
        print(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
    if args.table:
        lines = [",".join(header)]
        lines += [",".join(row[:3] + ["" if value is None else "%.3f" % value for value in row[3:]]) for row in rows]
        args.table.write_text("\n".join(lines) + "\n")

    for miss in misses:
        print("FAIL %s" % miss)
    print("%d clock pairs, %d modes, %d corners, %d misses" % (len(pairs), len(MODES), len(CORNERS), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
