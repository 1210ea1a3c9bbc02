#!/usr/bin/env python3
import argparse
import csv
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

from check_flat_timing import CHECKS, CORNERS, MODES

COLUMNS = ["launch", "capture", "mode"] + ["%s_%s_ns" % (check, corner) for check in CHECKS for corner in CORNERS]


# READER
# Slacks are kept as decimals, so a hold of 0.150 meets a window of 0.15
# exactly as written in the table.
def read_holds(path):
    """Hold slack by corner of each row of a flat_timing.csv, keyed by launch, capture and mode."""
    with open(path, newline="") as stream:
        lines = list(csv.reader(stream))
    if not lines:
        raise ValueError("%s: empty" % path)
    header = lines[0]
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise ValueError("%s: no column %s" % (path, ", ".join(missing)))

    holds = {}
    for number, fields in enumerate(lines[1:], 2):
        where = "%s:%d" % (path, number)
        if len(fields) != len(header):
            raise ValueError("%s: %d fields, %d expected" % (where, len(fields), len(header)))
        row = dict(zip(header, fields))
        key = (row["launch"], row["capture"], row["mode"])
        if not key[0] or not key[1]:
            raise ValueError("%s: no clock name in '%s'" % (where, ",".join(fields)))
        if key[2] not in MODES:
            raise ValueError("%s: mode '%s' is not one of %s" % (where, key[2], ", ".join(MODES)))
        if key in holds:
            raise ValueError("%s: a second row for %s -> %s %s" % (where, *key))
        slacks = {}
        for name in COLUMNS[3:]:
            text = row[name].strip()
            try:
                value = Decimal(text) if text else None
            except InvalidOperation:
                value = Decimal("NaN")
            if value is not None and not value.is_finite():
                raise ValueError("%s: %s '%s' is not a number" % (where, name, row[name]))
            slacks[name] = value
        holds[key] = {corner: slacks["hold_%s_ns" % corner] for corner in CORNERS}
    return holds


def window_bound(text):
    corner, _, value = text.partition("=")
    if corner not in CORNERS:
        raise argparse.ArgumentTypeError("'%s' names no corner of %s" % (text, ", ".join(CORNERS)))
    try:
        bound = Decimal(value)
    except InvalidOperation:
        bound = Decimal("NaN")
    if not bound.is_finite() or bound < 0:
        raise argparse.ArgumentTypeError("'%s' is not a window in ns" % text)
    return corner, bound


def slack_text(value):
    return "none" if value is None else format(value, "+.3f")


# WINDOW
def main():
    parser = argparse.ArgumentParser(description="Skew window between the clock pins of two clocks")
    parser.add_argument("table", type=Path, help="flat_timing.csv of scripts/check_flat_timing.py")
    parser.add_argument("--window", nargs="+", type=window_bound, required=True, metavar="CORNER=NS",
                        help="least hold slack between two clocks, each of slow, typ and fast once")
    parser.add_argument("--pairs-min", type=int, default=1, help="pairs of two clocks that must have a hold path")
    parser.add_argument("--included", nargs="*", default=[], metavar="MODE[:LAUNCH:CAPTURE]",
                        help="modes, or pairs of clocks in a mode, whose constraints already hold the window "
                             "as hold uncertainty")
    args = parser.parse_args()

    given = [corner for corner, _ in args.window]
    if sorted(given) != sorted(CORNERS):
        parser.error("--window takes each of %s exactly once, not %s" % (", ".join(CORNERS), " ".join(given)))
    windows = dict(args.window)
    unknown = [item for item in args.included if item.split(":")[0] not in MODES
               or len(item.split(":")) not in (1, 3)]
    if unknown:
        parser.error("--included names %s, not modes of %s" % (" ".join(unknown), ", ".join(MODES)))
    if args.pairs_min < 1:
        parser.error("--pairs-min must be 1 or more")

    try:
        holds = read_holds(args.table)
    except (OSError, ValueError) as error:
        print("FAIL cannot read %s" % error)
        return 1

    print("window at least %s" % ", ".join("%s %s ns" % (corner, windows[corner]) for corner in CORNERS))
    print("the capture clock's pin may arrive later than the launch clock's pin by the worst hold slack")

    # Pairs of two clocks with a hold path
    pairs = sorted({(launch, capture) for (launch, capture, mode), hold in holds.items()
                    if launch != capture and any(value is not None for value in hold.values())})

    passes = []
    misses = []
    rows = []
    for launch, capture in pairs:
        pair_misses = len(misses)
        least = None
        for mode in MODES:
            hold = holds.get((launch, capture, mode))
            if hold is None:
                misses.append("window %s -> %s %s: no row in %s" % (launch, capture, mode, args.table))
                continue
            # where the constraints hold the window, the slack is the margin
            applied = 0 if mode in args.included or "%s:%s:%s" % (mode, launch, capture) in args.included else 1
            margins = {corner: hold[corner] - applied * windows[corner] for corner in CORNERS
                       if hold[corner] is not None}
            worst = min(margins, key=margins.get) if margins else None
            rows.append([capture, launch, mode] + [slack_text(hold[corner]) for corner in CORNERS]
                        + ["none" if worst is None else "%s %s" % (slack_text(margins[worst]), worst)])
            for corner, margin in margins.items():
                if margin < 0:
                    misses.append("window %s -> %s %s %s: %s ns, under %s%s" % (
                        launch, capture, mode, corner, slack_text(hold[corner]), windows[corner],
                        " with the window in the constraints" if applied == 0 else ""))
            if worst is not None and (least is None or margins[worst] < least[0]):
                least = (margins[worst], mode, worst)
        if len(misses) == pair_misses:
            passes.append("window %s -> %s: least margin %s ns, %s %s" % (
                launch, capture, slack_text(least[0]), *least[1:]))

    header = ["later_pin", "earlier_pin", "mode", "hold_slow_ns", "hold_typ_ns", "hold_fast_ns", "margin_ns"]
    widths = [10, 12, 8, 13, 13, 13, 13]
    print(" ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    if len(pairs) < args.pairs_min:
        misses.append("window: %d pairs of two clocks with a hold path in %s, %d needed" % (
            len(pairs), args.table, args.pairs_min))
    for line in passes:
        print("PASS %s" % line)
    for miss in misses:
        print("FAIL %s" % miss)
    print("%d pairs of clocks, %d rows, %d misses" % (len(pairs), len(rows), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
