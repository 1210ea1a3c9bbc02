#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture"]


def table(caption, header, rows):
    lines = [".. list-table:: %s" % caption, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


# HOLD BY CLOCK PAIR
# Modes with equal figures share a row. Pairs with no hold check in a mode
# (empty cells) are left out of that mode.
def hold_rows(path):
    pairs = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            figures = [row["hold_%s_ns" % corner] for corner in CORNERS]
            if not any(figures):
                continue
            if not all(figures):
                raise ValueError("%s: %s to %s in %s has hold at some corners only" % (
                    path, row["launch"], row["capture"], row["mode"]))
            key = (row["launch"], row["capture"])
            pairs.setdefault(key, []).append((row["mode"], tuple("%+.3f" % float(f) for f in figures)))
    rows = []
    for (launch, capture), modes in sorted(pairs.items()):
        groups = []
        for mode, figures in sorted(modes, key=lambda item: MODES.index(item[0])):
            match = [group for group in groups if group[1] == figures]
            if match:
                match[0][0].append(mode)
            else:
                groups.append(([mode], figures))
        for names, figures in groups:
            rows.append(["``%s``" % launch, "``%s``" % capture, ", ".join(names), *figures])
    return rows


# CLOCK INSERTION
# The clock check's table gives each clock's sinks by level. A clock pin's
# figures take in every sink it reaches, the partitions' included.
def insertion_rows(path):
    sinks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 9 or words[1] not in CORNERS or not words[3].isdigit():
            continue
        clock, corner, _, count, low, mean, high = words[:7]
        entry = sinks.setdefault((clock, corner), [0, 0.0, None, None])
        entry[0] += int(count)
        entry[1] += int(count) * float(mean)
        entry[2] = float(low) if entry[2] is None else min(entry[2], float(low))
        entry[3] = float(high) if entry[3] is None else max(entry[3], float(high))
    if not sinks:
        raise ValueError("%s: no clock table" % path)
    rows = []
    for clock in sorted({clock for clock, _ in sinks}):
        for corner in CORNERS:
            if (clock, corner) not in sinks:
                raise ValueError("%s: no %s line at %s" % (path, clock, corner))
            count, total, low, high = sinks[(clock, corner)]
            rows.append(["``%s``" % clock, corner, "%d" % count, "%.3f" % low, "%.3f" % (total / count),
                         "%.3f" % high])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes from a run's flat timing")
    parser.add_argument("--flat", type=Path, required=True, help="flat_timing.csv of the top")
    parser.add_argument("--clocks", type=Path, required=True, help="clock check log of the top")
    parser.add_argument("--probe-clocks", type=Path, required=True, help="clock check log of the partition alone")
    parser.add_argument("--run", default="", help="run that gave the figures, for the captions")
    args = parser.parse_args()

    try:
        hold = hold_rows(args.flat)
        top = insertion_rows(args.clocks)
        probe = insertion_rows(args.probe_clocks)
    except (OSError, ValueError, KeyError) as error:
        print("integration_tables: cannot read %s" % error, file=sys.stderr)
        return 1

    run = " (run %s)" % args.run if args.run else ""
    print(table("worst hold slack by launch and capture clock, flat, ns%s" % run,
                ["launch", "capture", "mode", "slow", "typical", "fast"], hold))
    print(table("clock insertion from the top's pins, flat, ns%s" % run,
                ["pin", "corner", "sinks", "earliest", "mean", "latest"], top))
    print(table("clock insertion from the partition's pins, alone, ns%s" % run,
                ["pin", "corner", "sinks", "earliest", "mean", "latest"], probe))
    return 0


if __name__ == "__main__":
    sys.exit(main())
