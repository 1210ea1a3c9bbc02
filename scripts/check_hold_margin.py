#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# the sign-off's hold figure of one mode and corner
HOLD = re.compile(r"^hold_slack_(func|shift|capture)_(\w+?)_ns$")


def read_holds(path):
    """Sign-off hold slack by mode and corner, from one whole run's report."""
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    holds = {}
    for name, value in figures.items():
        match = HOLD.match(name)
        if match:
            if not isinstance(value, (int, float)):
                raise ValueError("%s: %s is not a number: %r" % (path, name, value))
            holds["%s %s" % match.groups()] = float(value)
    modes = {key.split()[0] for key in holds}
    if modes != {"func", "shift", "capture"} or len(holds) != 9:
        raise ValueError("%s: %d hold figures, not the nine of three modes at three corners" % (path, len(holds)))
    return report.get("name", str(path)), holds


def main():
    parser = argparse.ArgumentParser(description="Sign-off hold slack of every mode and corner against a margin")
    parser.add_argument("reports", nargs="+", type=Path, help="report.json of each level's whole sign-off run")
    parser.add_argument("--margin", type=float, required=True, help="least hold slack, ns, over the uncertainty")
    args = parser.parse_args()

    misses = 0
    for path in args.reports:
        try:
            name, holds = read_holds(path)
        except (OSError, ValueError) as error:
            print("FAIL cannot read the inputs: %s" % error)
            return 1
        worst = min(holds, key=holds.get)
        for key, value in sorted(holds.items()):
            if value < args.margin:
                misses += 1
                print("FAIL %s hold %s: %+.3f ns, under %.3f" % (name, key, value, args.margin))
        print("%s %s hold margin: least %+.3f ns (%s), at least %.3f" % (
            "FAIL" if holds[worst] < args.margin else "PASS", name, holds[worst], worst, args.margin))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
