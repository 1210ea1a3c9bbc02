#!/usr/bin/env python3
"""Read an antenna deck's marker database and pass only if every rule ran and none fired.

With --expect RULE, pass only if that rule fired (for a known bad layout).
A missing or unreadable database, a missing rule category or a log without
the deck's closing line fails.
"""
import argparse
import sys
from pathlib import Path

import klayout.rdb as rdb


def fail(message):
    sys.stdout.flush()
    sys.exit("check_antenna_report: " + message)


METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.%s_%s" % (kind, metal) for metal in METALS for kind in "be"]
         + ["Ant.%s_%s" % (kind, via) for via in VIAS for kind in "df"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", type=Path, help="marker database the deck wrote")
    parser.add_argument("log", type=Path, help="the deck's log")
    parser.add_argument("--expect", action="append", default=[], help="a rule that must fire")
    args = parser.parse_args()
    if not args.report.is_file():
        fail("no marker database %s" % args.report)
    log = args.log.read_text(errors="replace") if args.log.is_file() else ""
    if "Executing rule Ant.i" not in log:
        fail("%s does not show the deck's last rule" % args.log)
    db = rdb.ReportDatabase("")
    db.load(str(args.report))
    counts = {}
    for category in db.each_category():
        counts[category.name()] = category.num_items()
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        fail("no category for %s in %s" % (", ".join(missing), args.report))
    fired = {rule: n for rule, n in counts.items() if n}
    for rule, n in sorted(fired.items()):
        print("check_antenna_report: %s: %d markers" % (rule, n))
    if args.expect:
        absent = [rule for rule in args.expect if not fired.get(rule)]
        if absent:
            fail("FAIL, expected %s to fire" % ", ".join(absent))
        print("check_antenna_report: PASS, %s fired as expected" % ", ".join(args.expect))
        return
    if fired:
        fail("FAIL, %d markers in %d rules" % (sum(fired.values()), len(fired)))
    print("check_antenna_report: PASS, %d rules ran, no marker" % len(counts))


if __name__ == "__main__":
    main()
