#!/usr/bin/env python3
"""Workload power of each level against the release's power targets, with its split."""
import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("combinational", "combinational_power_mw")]


def read_report(folder):
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures") or {}
    needed = ["power_mw", "macro_power_mw"] + [key for _, key in GROUPS]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise ValueError("%s: no figure %s" % (folder / "report.json", ", ".join(missing)))
    return figures


def sram_power(folder):
    """Power of the level's own SRAMs, from the power check's instance table, in mW."""
    path = folder / "power" / "instances.tsv"
    total = 0.0
    count = 0
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"].startswith("RM_IHPSG13_"):
                total += float(row["total_w"]) * 1000
                count += 1
    if not count:
        raise ValueError("%s: no SRAM instance" % path)
    return total, count


def split(folder, partitions, probe_mw):
    figures = read_report(folder)
    srams, count = sram_power(folder)
    rows = [(name, figures[key]) for name, key in GROUPS]
    rows.append(("SRAMs (%d)" % count, srams))
    other = figures["macro_power_mw"] - srams
    if partitions:
        rows.append(("partitions (%d)" % partitions, partitions * probe_mw))
        other -= partitions * probe_mw
    if abs(other) > 0.01:
        raise ValueError("%s: macro power %.3f mW is not the SRAMs' %.3f and %d partitions of %.3f"
                         % (folder, figures["macro_power_mw"], srams, partitions, probe_mw))
    return figures["power_mw"], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--probe", type=Path, required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--probe-max", type=float, required=True, help="mW")
    parser.add_argument("--block-max", type=float, nargs="+", required=True, help="mW, one or more limits")
    parser.add_argument("--top-clock-max", type=float, help="the top's own clock network power, mW")
    parser.add_argument("--top-area-max", type=float, help="the top's standard-cell area from the same report, um2")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--table", type=Path, help="CSV of the split by level")
    args = parser.parse_args()

    misses = []
    try:
        probe_mw, probe_rows = split(args.probe, 0, 0.0)
        block_mw, top_rows = split(args.top, args.partitions, probe_mw)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print("FAIL cannot read the power check: %s" % error)
        return 1

    table = []
    for level, total, rows in (("fcp_probe", probe_mw, probe_rows), ("fcp_top", block_mw, top_rows)):
        print("%s workload power %.2f mW" % (level, total))
        for name, value in rows:
            print("  %-18s %8.2f mW %6.1f%%" % (name, value, 100 * value / total))
            table.append([level, name, "%.3f" % value, "%.1f" % (100 * value / total)])
        parts = sum(value for _, value in rows)
        if abs(parts - total) > 0.05:
            misses.append("%s: the groups add up to %.3f mW, the total is %.3f" % (level, parts, total))
    top_own = block_mw - args.partitions * probe_mw
    print("fcp_top own logic and SRAMs %.2f mW" % top_own)

    limits = [("partition workload power %.2f mW" % probe_mw, probe_mw, args.probe_max)]
    limits += [("whole block workload power %.2f mW" % block_mw, block_mw, bound) for bound in args.block_max]
    if args.top_clock_max is not None:
        clock_mw = read_report(args.top)["clock_power_mw"]
        limits.append(("fcp_top clock network power %.2f mW" % clock_mw, clock_mw, args.top_clock_max))
    # The area is no power figure. It is checked here because the same
    # sign-off report holds it.
    if args.top_area_max is not None:
        area = read_report(args.top).get("cell_area_um2")
        if not isinstance(area, (int, float)):
            misses.append("fcp_top cell area: %s has no figure cell_area_um2" % (args.top / "report.json"))
        else:
            limits.append(("fcp_top cell area %.0f um2, read from the same sign-off report as the power" % area,
                           area, args.top_area_max))
    for text, value, bound in limits:
        line = "%s, at most %g" % (text, bound)
        if value <= bound:
            print("PASS " + line)
        else:
            misses.append(line)
    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "group", "power_mw", "share_pct"])
            writer.writerows(table)
    for miss in misses:
        print("FAIL " + miss)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
