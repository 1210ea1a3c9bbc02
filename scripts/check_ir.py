#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MAX_DROP_PCT = 3.0


def read_drops(path):
    """Static drop in percent by rail, from one whole sign-off run's report."""
    report = json.loads(Path(path).read_text())
    if "ir_drop_pct" not in report.get("figures", {}):
        raise ValueError("%s: no figure ir_drop_pct" % path)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    printed = 1e-6
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            raise ValueError("%s: cannot read the drop of %s: %s" % (path, item["name"], item.get("text")))
        drops[item["name"][len("drop/"):]] = float(match.group(1))
        digits = match.group(1).split(".")[1] if "." in match.group(1) else ""
        printed = max(printed, 0.5 * 10 ** -len(digits)) if digits.isdigit() else max(printed, 1e-6)
    if not drops:
        raise ValueError("%s: no drop by rail in the ir check" % path)
    # The items print each rail's drop rounded; the figure is not
    if abs(max(drops.values()) - report["figures"]["ir_drop_pct"]) > printed + 1e-9:
        raise ValueError("%s: ir_drop_pct %s is not the worst rail %s" % (
            path, report["figures"]["ir_drop_pct"], max(drops.values())))
    return report.get("name", str(path)), drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop by rail, summed over the levels")
    parser.add_argument("reports", nargs="+", type=Path, help="report.json of each level's whole sign-off run")
    args = parser.parse_args()

    levels = []
    for path in args.reports:
        try:
            levels.append(read_drops(path))
        except (OSError, ValueError, KeyError) as error:
            print("FAIL cannot read %s" % error)
            return 1

    rails = sorted({rail for _, drops in levels for rail in drops})
    names = [name for name, _ in levels]
    print("  %-6s %s %10s" % ("rail", " ".join("%14s" % name for name in names), "sum_pct"))
    misses = 0
    for rail in rails:
        values = [drops.get(rail) for _, drops in levels]
        cells = " ".join("%14s" % ("missing" if value is None else "%.4f" % value) for value in values)
        if None in values:
            print("FAIL %-6s %s: a level has no figure for this rail" % (rail, cells))
            misses += 1
            continue
        total = sum(values)
        passed = total <= MAX_DROP_PCT
        misses += not passed
        print("%s %-6s %s %10.4f (at most %.0f)" % ("PASS" if passed else "FAIL", rail, cells, total, MAX_DROP_PCT))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
