#!/usr/bin/env python3
"""Each clock gate of a routed level drives exactly one clock tree cell."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def  # noqa: E402

TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+", type=Path)
    parser.add_argument("--min-gates", type=int, default=1, help="gates each design must hold")
    args = parser.parse_args()

    misses = 0
    for path in args.def_files:
        try:
            design = read_def(path)
        except (OSError, ValueError) as error:
            print("FAIL cannot read %s: %s" % (path, error))
            misses += 1
            continue
        masters = {c["name"]: c["master"] for c in design["components"]}
        gates = [name for name, master in masters.items() if master.startswith("sg13g2_slgcp_")]
        if design["nets"] is None:
            print("FAIL %s: no nets" % path)
            misses += 1
            continue
        loads = {}
        for net, pins in design["nets"].items():
            driver = [component for component, pin in pins if component in gates and pin == "GCLK"]
            if driver:
                loads[driver[0]] = [(component, pin) for component, pin in pins if component != driver[0]]
        bad = []
        for gate in gates:
            cells = loads.get(gate, [])
            if len(cells) != 1 or not TREE_CELL.match(masters.get(cells[0][0], "")):
                bad.append("%s drives %s" % (gate, ", ".join("%s %s" % (c, masters.get(c, "port")) for c, _ in cells)
                                              or "nothing"))
        line = "%s: %d clock gates, %d not driving exactly one clock tree cell" % (path.name, len(gates), len(bad))
        if bad or len(gates) < args.min_gates:
            print("FAIL " + line + ("" if len(gates) >= args.min_gates else ", fewer than %d" % args.min_gates))
            for item in bad[:10]:
                print("  " + item)
            misses += 1
        else:
            print("PASS " + line)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
