#!/usr/bin/env python3
import argparse
import csv
import math
import sys
import textwrap
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture"]
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}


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
# figures take in every sink it reaches, the partitions' included. The
# latest late arrival stands in a block of its own below the table.
LATE_HEADER = ["clock", "corner", "late_max_ns", "sink"]


def insertion_rows(path):
    sinks = {}
    late = {}
    in_late = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words == LATE_HEADER:
            in_late = True
            continue
        if in_late and line.startswith(" "):
            try:
                if len(words) != 4 or words[1] not in CORNERS:
                    raise ValueError
                value = float(words[2])
            except ValueError:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line)) from None
            if (words[0], words[1]) in late:
                raise ValueError("%s:%d: second late arrival of %s at %s" % (path, number, words[0], words[1]))
            late[(words[0], words[1])] = value
            continue
        in_late = False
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
    if not late:
        raise ValueError("%s: no late_max_ns lines, from a clock check that predates them" % path)
    rows = []
    for clock in sorted({clock for clock, _ in sinks}):
        for corner in CORNERS:
            if (clock, corner) not in sinks:
                raise ValueError("%s: no %s line at %s" % (path, clock, corner))
            if (clock, corner) not in late:
                raise ValueError("%s: no late arrival of %s at %s" % (path, clock, corner))
            count, total, low, high = sinks[(clock, corner)]
            rows.append(["``%s``" % clock, corner, "%d" % count, "%.3f" % low, "%.3f" % (total / count),
                         "%.3f" % high, "%.3f" % late[(clock, corner)]])
    return rows


# SKEW BY CLOCK PIN PAIR
# The hold slack between two clocks is how much later the capture pin may
# see its rising edge than the launch pin. A pair's window is its worst
# slack over the modes that time it. In func only the related clocks count.
# The others are asynchronous there, and their one hold check left in func
# is a scan hop that carries no data.
def skew_pairs(path, related, included=(), windows=None):
    pairs = {}
    skipped = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            launch, capture, mode = row["launch"], row["capture"], row["mode"]
            figures = [row["hold_%s_ns" % corner] for corner in CORNERS]
            if launch == capture or not any(figures):
                continue
            if not all(figures):
                raise ValueError("%s: %s to %s in %s has hold at some corners only" % (path, launch, capture, mode))
            if mode not in MODES:
                raise ValueError("%s: unknown mode %s" % (path, mode))
            if mode == "func" and not {launch, capture} <= set(related):
                skipped.append((launch, capture))
                continue
            pair = pairs.setdefault((launch, capture), {"modes": [], "figures": None})
            pair["modes"].append(mode)
            values = [float(figure) for figure in figures]
            # where the constraints hold the window, the pins may differ by it on top of the slack
            if mode in included:
                values = [value + windows[corner] for value, corner in zip(values, CORNERS)]
            pair["figures"] = values if pair["figures"] is None else list(map(min, pair["figures"], values))
    if not pairs:
        raise ValueError("%s: no hold path between different clocks" % path)
    return pairs, skipped


def skew_table(pairs, skipped, limit, caption):
    rows = []
    others = []

    # Pairs timed in func first, then by clock names
    order = sorted(pairs, key=lambda key: (min(MODES.index(mode) for mode in pairs[key]["modes"]),
                                           sorted(key), key[0]))
    for launch, capture in order:
        modes = pairs[(launch, capture)]["modes"]
        figures = pairs[(launch, capture)]["figures"]
        if min(figures) >= limit:
            others += [(figure, launch, capture, corner) for figure, corner in zip(figures, CORNERS)]
            continue
        names = "every mode" if set(modes) == set(MODES) else ", ".join(
            "``%s``" % mode for mode in MODES if mode in modes)
        rows.append([names, "``%s``" % capture, "``%s``" % launch, *("%.3f" % figure for figure in figures)])
    text = table(caption, ["modes", "pin arriving later", "than pin", "slow", "typical", "fast"], rows)

    notes = []
    if others:
        least, launch, capture, corner = min(others)
        notes.append("Other pairs allow %s %d ns. The least of them is %.3f ns, for ``%s`` arriving later "
                     "than ``%s`` at %s." % ("more than" if least > math.floor(least) else "at least",
                                             math.floor(least), least, capture, launch, CORNER_NAMES[corner]))
    for launch, capture in skipped:
        notes.append("The ``func`` hold check from ``%s`` to ``%s`` sets no window, because the two clocks "
                     "are asynchronous in ``func``." % (launch, capture))
    if notes:
        text += "\n" + "\n".join(textwrap.wrap(" ".join(notes), 76)) + "\n"
    return text


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes from a run's flat timing")
    parser.add_argument("--flat", type=Path, required=True, help="flat_timing.csv of the top")
    parser.add_argument("--clocks", type=Path, required=True, help="clock check log of the top")
    parser.add_argument("--probe-clocks", type=Path, required=True, help="clock check log of the partition alone")
    parser.add_argument("--related", nargs="*", default=["clk_core", "clk_link"],
                        help="clocks that are synchronous to each other in func")
    parser.add_argument("--skew-limit", type=float, default=19.0,
                        help="pairs allowing this skew or more are summed up in one sentence, ns")
    parser.add_argument("--run", default="", help="run that gave the figures, for the captions")
    parser.add_argument("--included", nargs="*", default=[], help="modes whose constraints hold the window")
    parser.add_argument("--window", nargs="*", default=[], metavar="CORNER=NS",
                        help="the window of each corner, for the included modes")
    args = parser.parse_args()
    windows = {}
    for item in args.window:
        corner, _, value = item.partition("=")
        windows[corner] = float(value)
    if args.included and sorted(windows) != sorted(CORNERS):
        parser.error("--included needs --window for each of %s" % ", ".join(CORNERS))

    try:
        hold = hold_rows(args.flat)
        pairs, skipped = skew_pairs(args.flat, args.related, args.included, windows)
        top = insertion_rows(args.clocks)
        probe = insertion_rows(args.probe_clocks)
    except (OSError, ValueError, KeyError) as error:
        print("integration_tables: cannot read %s" % error, file=sys.stderr)
        return 1

    run = " (run %s)" % args.run if args.run else ""
    insertion = ["pin", "corner", "sinks", "earliest mean", "mean", "latest mean", "latest late"]
    print(skew_table(pairs, skipped, args.skew_limit, "skew allowed between clock pins, rising edges, ns%s" % run))
    print(table("clock insertion from the top's pins, flat, ns%s" % run, insertion, top))
    print(table("clock insertion from the partition's pins, alone, ns%s" % run, insertion, probe))
    print(table("worst hold slack by launch and capture clock, flat, ns%s" % run,
                ["launch", "capture", "mode", "slow", "typical", "fast"], hold))
    return 0


if __name__ == "__main__":
    sys.exit(main())
