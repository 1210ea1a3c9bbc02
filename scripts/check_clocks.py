#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_flat_timing import CORNERS, missing_parasitics, read_result

# LIMITS
MAX_INSERTION_NS = 5.1
MAX_SKEW_NS = 0.6
MAX_MATCH_NS = 0.4


def level(pin, instances):
    """The partition instance that holds a pin, or the top."""
    head = pin.split("/", 1)[0]
    return head if head in instances else "top"


def middle(arrival):
    return (arrival["early"] + arrival["late"]) / 2


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and the match of two clocks on flat timing")
    parser.add_argument("results", nargs="+", type=Path, help="files of scripts/flat_timing.tcl in func, one a corner")
    parser.add_argument("--insertion", nargs="+", default=["clk_core", "clk_adc"])
    parser.add_argument("--skew", nargs="*", default=["clk_core"])
    parser.add_argument("--match", nargs="*", default=["clk_core", "clk_link"], help="two clocks, or none")
    parser.add_argument("--blocks", type=int, default=4, help="partition instances that must carry parasitics")
    args = parser.parse_args()
    if args.match and len(args.match) != 2:
        parser.error("--match takes two clocks")

    misses = []

    def check(name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            misses.append(name)

    print("insertion is the late arrival at a flop or SRAM clock pin, skew and match use the mean of early and late")
    corners = []
    for path in args.results:
        try:
            result = read_result(path)
        except (OSError, ValueError) as error:
            print("FAIL cannot read %s" % error)
            return 1
        corner = result["corner"]
        corners.append(corner)
        check("%s mode" % corner, result["mode"] == "func", "%s read in %s" % (path, result["mode"]))
        missing = missing_parasitics(result, args.blocks)
        check("%s parasitics" % corner, not missing, "missing: %s" % ", ".join(missing) if missing
              else "top and %d instances" % len(result["instances"]))

        unreached = [a["pin"] for a in result["arrivals"] if a["late"] is None]
        check("%s clock reaches every sink" % corner, not unreached, "%d sinks without an arrival%s" % (
            len(unreached), ", such as %s" % unreached[0] if unreached else ""))

        # Lockup latches are listed but held to no limit, which counts flops
        # and SRAM clock pins.
        print("  %-8s %-6s %-9s %6s %8s %8s %8s %12s %12s" % ("clock", "corner", "level", "sinks", "min_ns",
                                                              "mean_ns", "max_ns", "srams_ns", "latches_ns"))
        sinks = {}
        latches = {}
        for arrival in result["arrivals"]:
            if arrival["late"] is not None:
                group = latches if arrival["kind"] == "latch" else sinks
                group.setdefault(arrival["clock"], []).append(arrival)
        for clock in sorted(set(args.insertion) | set(args.skew) | set(args.match)):
            if clock not in sinks:
                check("%s %s sinks" % (corner, clock), False, "no sink has an arrival of %s" % clock)
                continue
            for name in ["top"] + result["instances"]:
                group = [a for a in sinks[clock] if level(a["pin"], result["instances"]) == name]
                if not group:
                    continue
                times = [middle(a) for a in group]
                srams = [middle(a) for a in group if a["kind"] == "sram"]
                held = [middle(a) for a in latches.get(clock, []) if level(a["pin"], result["instances"]) == name]
                print("  %-8s %-6s %-9s %6d %8.3f %8.3f %8.3f %12s %12s" % (
                    clock, corner, name, len(group), min(times), sum(times) / len(times), max(times),
                    "%.3f-%.3f" % (min(srams), max(srams)) if srams else "-",
                    "%.3f-%.3f" % (min(held), max(held)) if held else "-"))

        # INSERTION
        for clock in args.insertion:
            if clock in sinks:
                worst = max(sinks[clock], key=lambda a: a["late"])
                check("%s %s insertion" % (corner, clock), worst["late"] < MAX_INSERTION_NS,
                      "%.3f ns at %s (under %.1f)" % (worst["late"], worst["pin"], MAX_INSERTION_NS))

        # SKEW
        for clock in args.skew:
            if clock in sinks:
                earliest = min(sinks[clock], key=middle)
                latest = max(sinks[clock], key=middle)
                skew = middle(latest) - middle(earliest)
                levels = sorted({level(a["pin"], result["instances"]) for a in sinks[clock]})
                check("%s %s skew" % (corner, clock), skew <= MAX_SKEW_NS,
                      "%.3f ns over %d sinks in %s, from %s to %s (at most %.1f)" % (
                          skew, len(sinks[clock]), " ".join(levels), earliest["pin"], latest["pin"], MAX_SKEW_NS))

        # MATCH
        if args.match and all(clock in sinks for clock in args.match):
            means = [sum(map(middle, sinks[clock])) / len(sinks[clock]) for clock in args.match]
            check("%s %s to %s" % (corner, *args.match), abs(means[0] - means[1]) <= MAX_MATCH_NS,
                  "mean insertion %.3f against %.3f ns, %.3f ns apart (at most %.1f)" % (
                      means[0], means[1], abs(means[0] - means[1]), MAX_MATCH_NS))

    for corner in CORNERS:
        check("%s session" % corner, corners.count(corner) == 1, "%d sessions read" % corners.count(corner))
    print("%d misses" % len(misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
