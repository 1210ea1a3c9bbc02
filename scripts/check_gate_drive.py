#!/usr/bin/env python3
"""Each clock gate of a routed level drives one clock tree cell, and its registers keep the clock's sense."""
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def  # noqa: E402

TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
GATE_CELL = re.compile(r"^sg13g2_slgcp_")
OUTPUT_PINS = ("X", "Y")
REGISTER_PINS = {"CLK": "flop", "GATE": "latch", "GATE_N": "latch"}

# Only the gate trees and the tree builder's cells count as levels. Balance
# stages below a gate are counted apart.
LEVEL_NAME = re.compile(r"^(clock_gate_tree_|clkbuf_)")
BALANCE_NAME = re.compile(r"^(eco_)?clock_balance_\d+$")
FANOUT = 8
SHOWN = 10


def unescape(name):
    return name.replace("\\", "")


def design_name(path):
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                return words[1]
            if words[:1] == ["COMPONENTS"]:
                break
    raise ValueError("%s: no DESIGN line" % path)


def planned_levels(flops):
    levels = 1
    while FANOUT ** levels < flops:
        levels += 1
    return levels


# GATE TABLES
# A gate's cell stands in the module named by the table's instance and
# group, as in the lockstep bench.
def read_plans(paths):
    plans = {}
    for path in paths:
        with open(path, newline="") as stream:
            for number, row in enumerate(csv.DictReader(stream), 2):
                try:
                    group = row["group"] if "." in row["group"] else "u_%s_gate" % row["group"]
                    module = "%s.%s" % (row["instance"], group) if row["instance"] else group
                    flops = int(row["flops"])
                    level = plans.setdefault(row["level"], {})
                except (KeyError, TypeError, ValueError):
                    raise ValueError("%s:%d: cannot read the row" % (path, number)) from None
                if module in level:
                    raise ValueError("%s:%d: second row of %s" % (path, number, module))
                level[module] = flops
    return plans


# TREE BELOW EACH GATE
def follow(gate, design, masters, pins):
    """The registers, cells and other loads below a gate's output."""
    found = {"registers": [], "cells": set(), "balance": set(), "tree": set(), "loads": []}
    start = pins.get(gate, {}).get("GCLK")
    stack = [(start, 0, 0)] if start else []
    while stack:
        net, levels, inversions = stack.pop()
        for component, pin in design["nets"].get(net, []):
            if component == gate or (component in found["cells"] and pin in OUTPUT_PINS):
                continue
            master = masters.get(component, "")
            name = unescape(component)
            if TREE_CELL.match(master) and pin == "A":
                if component in found["cells"]:
                    continue
                found["cells"].add(component)
                level = 1 if LEVEL_NAME.match(name) else 0
                if level:
                    found["tree"].add(component)
                elif BALANCE_NAME.match(name):
                    found["balance"].add(component)
                output = next((pins[component][p] for p in OUTPUT_PINS if p in pins.get(component, {})), None)
                if output:
                    stack.append((output, levels + level, inversions + (1 if INVERTER.match(master) else 0)))
            elif pin in REGISTER_PINS and not GATE_CELL.match(master) and component != "PIN":
                found["registers"].append({"pin": "%s/%s" % (name, pin), "kind": REGISTER_PINS[pin],
                                           "levels": levels, "inversions": inversions})
            else:
                found["loads"].append("%s/%s" % (name, pin) if component != "PIN" else "port %s" % pin)
    return found


def check_level(path, args, plans):
    """The gate checks of one routed level; its misses."""
    misses = 0
    try:
        design = read_def(path)
        name = design_name(path)
    except (OSError, ValueError) as error:
        print("FAIL cannot read %s: %s" % (path, error))
        return 1
    if design["nets"] is None:
        print("FAIL %s: no nets" % path)
        return 1
    masters = {c["name"]: c["master"] for c in design["components"]}
    gates = sorted(n for n, master in masters.items() if GATE_CELL.match(master))
    pins = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pins.setdefault(component, {})[pin] = net

    # ONE TREE CELL AT EACH GATE
    loads = {}
    for net, connections in design["nets"].items():
        driver = [component for component, pin in connections if component in masters
                  and GATE_CELL.match(masters[component]) and pin == "GCLK"]
        if driver:
            loads[driver[0]] = [(component, pin) for component, pin in connections if component != driver[0]]
    bad = []
    for gate in gates:
        cells = loads.get(gate, [])
        if len(cells) != 1 or not TREE_CELL.match(masters.get(cells[0][0], "")):
            bad.append("%s drives %s" % (gate, ", ".join("%s %s" % (c, masters.get(c, "port")) for c, _ in cells)
                                          or "nothing"))
    line = "%s: %d clock gates, %d not driving exactly one clock tree cell" % (path, len(gates), len(bad))
    if bad or len(gates) < args.min_gates:
        print("FAIL " + line + ("" if len(gates) >= args.min_gates else ", fewer than %d" % args.min_gates))
        for item in bad[:SHOWN]:
            print("  " + item)
        misses += 1
    else:
        print("PASS " + line)

    # TREES
    plan = plans.get(name)
    planned = {}
    print("%s (%s): the tree below each gate, levels counting gate tree and tree builder cells only%s" % (
        path, name, ", against the gate table's plan" if plan else ""))
    print("  %-48s %6s %7s %5s %5s %5s %7s %6s %10s %10s %11s" % (
        "gate", "flops", "latches", "loads", "cells", "tree", "balance", "levels", "inversions", "plan_flops",
        "plan_levels"))
    odd = []
    for gate in gates:
        below = follow(gate, design, masters, pins)
        registers = below["registers"]
        module = unescape(gate).rsplit(".", 1)[0]
        levels = max((r["levels"] for r in registers), default=0)
        if plan is not None:
            planned[gate] = (plan.get(module), levels)
        flops = plan.get(module) if plan else None
        print("  %-48s %6d %7d %5d %5d %5d %7d %6d %10s %10s %11s" % (
            unescape(gate), sum(1 for r in registers if r["kind"] == "flop"),
            sum(1 for r in registers if r["kind"] == "latch"), len(below["loads"]), len(below["cells"]),
            len(below["tree"]), len(below["balance"]), levels,
            ",".join(str(n) for n in sorted({r["inversions"] for r in registers})) or "-",
            "-" if flops is None else flops, "-" if flops is None else planned_levels(flops)))
        inverted = [r for r in registers if r["inversions"] % 2]
        if inverted:
            odd.append("%s: %d of %d registers behind an odd number of inverters, such as %s (%d)" % (
                unescape(gate), len(inverted), len(registers), inverted[0]["pin"], inverted[0]["inversions"]))
    line = "%s: %d of %d clock gates reach a register through an odd number of inverters" % (
        path, len(odd), len(gates))
    print(("FAIL " if odd else "PASS ") + line)
    for item in odd[:SHOWN]:
        print("  " + item)
    misses += 1 if odd else 0

    # LEVELS AGAINST THE PLAN
    if plan is None:
        if args.plan:
            print("%s: no gate table of %s, so no plan" % (path, name))
        return misses
    off = ["%s: tree levels %d, planned %d for %d flops" % (unescape(gate), levels, planned_levels(flops), flops)
           for gate, (flops, levels) in planned.items() if flops is not None and levels != planned_levels(flops)]
    unplanned = [unescape(gate) for gate, (flops, _) in planned.items() if flops is None]
    modules = {unescape(gate).rsplit(".", 1)[0] for gate in gates}
    missing = sorted(module for module in plan if module not in modules)
    line = "%s: %d of %d clock gates off the plan's tree levels, %d gates without a row, %d rows without a gate" % (
        path, len(off), len(gates), len(unplanned), len(missing))
    details = off + ["%s: no row in the gate table" % gate for gate in unplanned] + \
        ["%s: no gate in the layout" % module for module in missing]
    if not args.hold_plan:
        print(line + " (reported only)")
    elif details:
        print("FAIL " + line)
        misses += 1
    else:
        print("PASS " + line)
    for item in details[:SHOWN]:
        print("  " + item)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+", type=Path)
    parser.add_argument("--min-gates", type=int, default=1, help="gates each design must hold")
    parser.add_argument("--plan", nargs="+", type=Path, default=[],
                        help="gate tables, whose flops give the tree levels planned below each gate of their level")
    parser.add_argument("--hold-plan", action="store_true", help="fail a level whose tree levels differ from the plan")
    args = parser.parse_args()
    if args.hold_plan and not args.plan:
        parser.error("--hold-plan needs --plan")

    try:
        plans = read_plans(args.plan)
    except (OSError, ValueError) as error:
        print("FAIL cannot read the gate tables: %s" % error)
        return 1
    misses = sum(check_level(path, args, plans) for path in args.def_files)
    if args.hold_plan:
        names = set()
        for path in args.def_files:
            try:
                names.add(design_name(path))
            except (OSError, ValueError):
                pass
        if not names & set(plans):
            print("FAIL plan: no design of %s has a row in %s" % (
                " ".join(str(p) for p in args.def_files), " ".join(str(p) for p in args.plan)))
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
