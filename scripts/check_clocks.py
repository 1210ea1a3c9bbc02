#!/usr/bin/env python3
import argparse
import sys
import tempfile
from pathlib import Path

from check_flat_timing import CORNERS, missing_parasitics, read_result

# LIMITS
MAX_INSERTION_NS = 5.1
MAX_SKEW_NS = 0.6
MAX_MATCH_NS = 0.4

# Typical has no lag bound of its own. It is held to the fast corner's
# lower bound to be safe.
MIN_LAG_NS = {"slow": 0.10, "typ": 0.05, "fast": 0.05}
MAX_LAG_NS = {"slow": 0.30}


def level(pin, instances):
    """The partition instance that holds a pin, or the top."""
    head = pin.split("/", 1)[0]
    return head if head in instances else "top"


def middle(arrival):
    return (arrival["early"] + arrival["late"]) / 2


def corner_limits(values, parser, option):
    """CORNER=NS pairs, or a bare NS for every corner."""
    limits = {}
    for value in values:
        corner, _, number = value.rpartition("=")
        try:
            bound = float(number)
        except ValueError:
            parser.error("%s takes CORNER=NS or NS, not %s" % (option, value))
        for name in [corner] if corner else CORNERS:
            if name not in CORNERS:
                parser.error("%s: no corner %s" % (option, name))
            limits[name] = bound
    return limits


# READER
# The partitions' pin arrivals are split off before the rest of the session
# goes to read_result, which refuses line kinds it does not know. They stand
# at the end of the file, so the line numbers of its messages still hold.
def read_session(path):
    pins = {}
    rest = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] != ["pin_arrival"]:
            rest.append(line)
            continue
        try:
            if len(words) != 5 or words[2].count("/") != 1:
                raise ValueError
            times = [None if value == "none" else float(value) for value in words[3:]]
        except ValueError:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line)) from None
        if (words[1], words[2]) in pins:
            raise ValueError("%s:%d: second pin_arrival of %s at %s" % (path, number, words[1], words[2]))
        pins[(words[1], words[2])] = {"early": times[0], "late": times[1]}

    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / Path(path).name
        copy.write_text("".join(line + "\n" for line in rest))
        try:
            result = read_result(copy)
        except ValueError as error:
            raise ValueError(str(error).replace(str(copy), str(path))) from None
    result["path"] = str(path)
    result["pin_arrivals"] = pins
    return result


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew, the match of two clocks and the lag "
                                                 "of the partitions' clock pins on flat timing")
    parser.add_argument("results", nargs="+", type=Path, help="files of scripts/flat_timing.tcl in func, one a corner")
    parser.add_argument("--insertion", nargs="+", default=["clk_core", "clk_adc"])
    parser.add_argument("--skew", nargs="*", default=["clk_core"])
    parser.add_argument("--match", nargs="*", default=["clk_core", "clk_link"], help="two clocks, or none")
    parser.add_argument("--lag", nargs="*", default=["clk_core", "clk_adc"],
                        help="a clock and the clock whose partition pin must lag it, or none")
    parser.add_argument("--blocks", type=int, default=4, help="partition instances that must carry parasitics")
    parser.add_argument("--lag-offset", nargs="*", type=Path, default=[],
                        help="the partition's own func sessions, whose port-to-first-cell difference is taken off the lag")
    parser.add_argument("--skew-max", nargs="+", default=[], metavar="[CORNER=]NS",
                        help="tighter skew aims, checked beside the specification's limit")
    parser.add_argument("--match-max", nargs="+", default=[], metavar="[CORNER=]NS",
                        help="tighter aims on the latest-arrival match, checked beside the specification's limit")
    args = parser.parse_args()
    skew_aims = corner_limits(args.skew_max, parser, "--skew-max")
    match_aims = corner_limits(args.match_max, parser, "--match-max")

    # The flat session times the lag at the first cells inside each
    # partition, which adds the partition's own wire from each clock pin to
    # its first cell. The partition's own sessions give that wire, from its
    # ports, and it is taken off, so that the lag is that of the pins.
    offsets = {}
    for path in args.lag_offset:
        try:
            own = read_session(path)
        except (OSError, ValueError) as error:
            print("FAIL cannot read %s" % error)
            return 1
        ports = [own["pin_arrivals"].get((clock, "port/%s" % clock)) for clock in args.lag]
        if any(port is None or port["late"] is None for port in ports):
            print("FAIL cannot read %s: no port arrival of %s" % (path, " and ".join(args.lag)))
            return 1
        offsets[own["corner"]] = ports[1]["late"] - ports[0]["late"]
    if args.match and len(args.match) != 2:
        parser.error("--match takes two clocks")
    if args.lag and len(args.lag) != 2:
        parser.error("--lag takes two clocks")
    if skew_aims and not args.skew:
        parser.error("--skew-max needs a clock in --skew")
    if match_aims and not args.match:
        parser.error("--match-max needs the two clocks of --match")

    misses = []

    def check(name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            misses.append(name)

    print("insertion is the late arrival at a flop or SRAM clock pin, and the match is taken on it and on the mean")
    print("skew and the mean use the mean of early and late, the lag the late arrival at the partitions' clock pins")
    for name, aims in (("skew", skew_aims), ("latest-arrival match", match_aims)):
        if aims:
            others = [c for c in CORNERS if c not in aims]
            print("%s aims: %s%s" % (name, ", ".join("%.2f ns at %s" % (aims[c], c) for c in CORNERS if c in aims),
                                     "; %s held to the specification only" % " and ".join(others) if others else ""))
    corners = []
    for path in args.results:
        try:
            result = read_session(path)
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
        # Every clock with sinks is listed, since the chip's tree balances
        # to the insertion of each clock pin. Only the named ones are judged.
        for clock in sorted(set(args.insertion) | set(args.skew) | set(args.match) | set(sinks)):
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

        # LATEST LATE ARRIVAL
        print("  %-8s %-6s %11s  %s" % ("clock", "corner", "late_max_ns", "sink"))
        for clock in sorted(sinks):
            latest = max(sinks[clock], key=lambda a: a["late"])
            print("  %-8s %-6s %11.3f  %s" % (clock, corner, latest["late"], latest["pin"]))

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
                if corner in skew_aims:
                    check("%s %s skew aim" % (corner, clock), skew <= skew_aims[corner],
                          "%.3f ns across %d levels (at most %.2f)" % (skew, len(levels), skew_aims[corner]))

        # MATCH
        if args.match and all(clock in sinks for clock in args.match):
            latest = [max(sinks[clock], key=lambda a: a["late"]) for clock in args.match]
            gap = abs(latest[0]["late"] - latest[1]["late"])
            check("%s %s to %s insertion" % (corner, *args.match), gap <= MAX_MATCH_NS,
                  "latest arrival %.3f ns at %s against %.3f ns at %s, %.3f ns apart (at most %.1f)" % (
                      latest[0]["late"], latest[0]["pin"], latest[1]["late"], latest[1]["pin"], gap, MAX_MATCH_NS))
            if corner in match_aims:
                check("%s %s to %s insertion aim" % (corner, *args.match), gap <= match_aims[corner],
                      "latest arrivals %.3f ns apart (at most %.2f)" % (gap, match_aims[corner]))
            means = [sum(map(middle, sinks[clock])) / len(sinks[clock]) for clock in args.match]
            check("%s %s to %s mean" % (corner, *args.match), abs(means[0] - means[1]) <= MAX_MATCH_NS,
                  "mean arrival %.3f against %.3f ns, %.3f ns apart (at most %.1f)" % (
                      means[0], means[1], abs(means[0] - means[1]), MAX_MATCH_NS))

        # PARTITION PIN LAG
        if args.lag:
            reference, lagging = args.lag
            low, high = MIN_LAG_NS.get(corner), MAX_LAG_NS.get(corner)
            for instance in result["instances"]:
                name = "%s %s %s lag" % (corner, instance, lagging)
                pins = [result["pin_arrivals"].get((clock, "%s/%s" % (instance, clock))) for clock in args.lag]
                missing = [clock for clock, pin in zip(args.lag, pins) if pin is None]
                unreached = [clock for clock, pin in zip(args.lag, pins) if pin and pin["late"] is None]
                if missing or unreached:
                    check(name, False, ", ".join(
                        ["no pin_arrival line for %s/%s" % (instance, clock) for clock in missing]
                        + ["no arrival of %s at %s/%s" % (clock, instance, clock) for clock in unreached]))
                    continue
                if low is None:
                    check(name, False, "no lag bound for the %s corner" % corner)
                    continue
                if args.lag_offset and corner not in offsets:
                    check(name, False, "no partition session at %s for the wire inside" % corner)
                    continue
                offset = offsets.get(corner, 0.0)
                lag = pins[1]["late"] - pins[0]["late"] - offset
                check(name, lag >= low and (high is None or lag <= high),
                      "%.3f ns behind %s, %s %.3f against %s %.3f ns at the first cells less %.3f inside (%s)" % (
                          lag, reference, lagging, pins[1]["late"], reference, pins[0]["late"], offset,
                          "%.2f to %.2f" % (low, high) if high is not None else "at least %.2f" % low))

    for corner in CORNERS:
        check("%s session" % corner, corners.count(corner) == 1, "%d sessions read" % corners.count(corner))
    print("%d misses" % len(misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
