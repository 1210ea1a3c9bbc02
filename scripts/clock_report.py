#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

from check_clocks import read_session
from check_flat_timing import CORNERS, MODES, missing_parasitics, read_result
from check_floorplan import read_def, read_lef_sizes
from check_holdfix import DELAY_CELL, FILL_CELL, HOLD_NAME, SPARE_NAME

# CELL NAMES
# The names that the top's clock scripts and the routed ECO give their cells
TRUNK = re.compile(r"^(clock_trunk_|clock_branch_|clock_match_|clock_split_|(eco_)?clock_feed_gates_|eco_clock_lag_)")
# A tap is the last trunk cell above a tree: a branch buffer, or one of the
# two buffers into which the flow splits a branch of over 8 loads.
BRANCH = re.compile(r"^clock_(branch|split)_")
BALANCE = re.compile(r"^(eco_)?clock_(balance|shared)_")
TREE = re.compile(r"^(clkbuf_|clock_gate_tree_|clock_group_tree_|clock_invert_)")

CORE_PARTS = ("trunk", "balance ahead of gates and taps", "clock gates", "trees below gates", "free trees")
OTHER_PARTS = ("trunk", "tree")

# Ties between scenes go to the first in this order.
SCENES = [(mode, corner) for mode in MODES for corner in CORNERS]


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        print("FAIL %s" % text)
        self.failures += 1


# LIBERTY
# Pin directions, clock pins, the clock gate's pins, the inverters, and the
# partition view's clock tree paths at the table's first input slew.
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        stack = []
        cell = pin = timing = None
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            group = re.match(r"(\w+)\s*\((.*)\)\s*\{$", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "kind": "logic", "paths": {}})
                elif kind in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                    pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "function": ""})
                elif kind in ("ff", "latch", "statetable", "memory") and cell is not None and len(stack) == 3:
                    if cell["kind"] != "gate":
                        cell["kind"] = {"ff": "flop", "memory": "sram"}.get(kind, "latch")
                elif kind == "timing" and pin is not None:
                    timing = {}
                continue
            if line.startswith("}"):
                if not stack:
                    raise ValueError("%s:%d: unbalanced braces" % (path, number))
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                    pin = None
                elif kind == "timing":
                    if pin is not None and timing.get("type", "").endswith("clock_tree_path") and "value" in timing:
                        cell["paths"][(pin_name(cell, pin), timing["type"])] = timing["value"]
                    timing = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                if key == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif pin is not None and timing is None and key in ("direction", "function"):
                    pin[key] = value.strip()
                elif pin is not None and timing is None and key in ("clock", "clock_gate_clock_pin",
                                                                      "clock_gate_out_pin"):
                    pin[key] = value.strip() == "true"
                elif timing is not None and key == "timing_type":
                    timing["type"] = value
            values = re.match(r"values\s*\(\s*\"\s*(-?[0-9.]+)", line)
            if values and timing is not None and stack[-1] == "cell_rise":
                timing["value"] = float(values.group(1))
        if stack:
            raise ValueError("%s: cut off inside a %s group" % (path, stack[-1]))
    return cells


def pin_name(cell, pin):
    return next(name for name, entry in cell["pins"].items() if entry is pin)


# NETLIST
# The routed top's flat netlist: ports, instances with their connections,
# and plain assignments, which join two nets.
TOKEN = re.compile(r"\\\S+|\.\w+|[(){},;=]|[^\s(){},;=\\]+")


def read_netlist(path):
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    head = statement()
    if head[:1] != ["module"]:
        raise ValueError("%s: no module at its start" % path)
    design = {"name": head[1], "inputs": set(), "instances": {}, "assigns": []}
    while position < len(tokens):
        if tokens[position] == "endmodule":
            if "endmodule" in tokens[position + 1:]:
                raise ValueError("%s: more than one module" % path)
            return design
        words = statement()
        if words[0] in ("input", "output", "inout", "wire"):
            names = [w.lstrip("\\") for w in words[1:] if not w.startswith("[") and w != ","]
            if words[0] == "input":
                design["inputs"].update(names)
        elif words[0] == "assign" and len(words) == 4 and words[2] == "=":
            design["assigns"].append((net(words[1]), net(words[3])))
        elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            design["instances"][words[1].lstrip("\\")] = {"master": words[0], "pins": connections(words[3:-1], path)}
        else:
            raise ValueError("%s: cannot read '%s'" % (path, " ".join(words)[:120]))
    raise ValueError("%s: cut off before endmodule" % path)


def net(word):
    return None if re.match(r"^\d+'", word) else word.lstrip("\\")


def connections(words, path):
    pins = {}
    index = 0
    while index < len(words):
        if not words[index].startswith(".") or words[index + 1] != "(":
            raise ValueError("%s: cannot read connection '%s'" % (path, " ".join(words[index:index + 4])))
        name = words[index][1:]
        close = words.index(")", index)
        inner = words[index + 2:close]
        if inner[:1] == ["{"]:
            nets = [net(w) for w in inner[1:-1] if w != ","]
            for bit, value in enumerate(nets):
                pins["%s[%d]" % (name, len(nets) - 1 - bit)] = value
        elif len(inner) == 1:
            pins[name] = net(inner[0])
        elif inner:
            raise ValueError("%s: cannot read connection .%s(%s)" % (path, name, " ".join(inner)))
        index = close + 1
        if index < len(words) and words[index] == ",":
            index += 1
    return pins


# CLOCK NETWORK
# Each clock from its port through buffers, inverters and the clock gates'
# clock pins to the clock pins of flops, latches, SRAMs and partitions.
# Every cell whose output carries a clock is a cell of the network.
def trace(design, cells, clocks, report):
    loads = {}
    drivers = {}
    for name, instance in design["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None:
            report.fail("no Liberty cell %s for %s" % (instance["master"], name))
            continue
        for pin, value in instance["pins"].items():
            entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
            if entry is None:
                report.fail("%s has no pin %s in the Liberty of %s" % (name, pin, instance["master"]))
            elif value is not None and entry["direction"] == "output":
                drivers[value] = name
            elif value is not None:
                loads.setdefault(value, []).append((name, pin))
    aliases = {}
    for left, right in design["assigns"]:
        aliases.setdefault(left, []).append(right)
        aliases.setdefault(right, []).append(left)

    network = {}
    sinks = []
    diodes = 0
    for clock in clocks:
        if clock not in design["inputs"]:
            report.fail("clock %s is no input port of %s" % (clock, design["name"]))
            continue
        todo = [(clock, None)]
        seen = {clock}
        while todo:
            current, parent = todo.pop()
            for other in aliases.get(current, []):
                if other not in seen:
                    seen.add(other)
                    todo.append((other, parent))
            for name, pin in loads.get(current, []):
                instance = design["instances"][name]
                cell = cells[instance["master"]]
                entry = cell["pins"].get(pin) or cell["pins"][pin.split("[")[0]]
                outputs = [p for p, e in cell["pins"].items() if e["direction"] == "output"]
                if cell["kind"] == "gate":
                    if not entry.get("clock_gate_clock_pin"):
                        report.fail("%s reaches %s/%s, the clock gate's enable" % (clock, name, pin))
                        continue
                    outputs = [p for p in outputs if cell["pins"][p].get("clock_gate_out_pin")]
                elif entry["clock"] or cell["kind"] != "logic" or not outputs:
                    if entry["clock"]:
                        kind = cell["kind"] if cell["kind"] != "logic" else "macro"
                        sinks.append({"clock": clock, "instance": name, "pin": pin, "master": instance["master"],
                                      "kind": kind, "parent": parent})
                    elif not outputs and cell["kind"] == "logic":
                        diodes += 1
                    else:
                        report.fail("%s reaches %s/%s, which is no clock pin" % (clock, name, pin))
                    continue
                if name in network:
                    report.fail("%s reaches %s a second time, after %s" % (clock, name, network[name]["clock"]))
                    continue
                output = cell["pins"][outputs[0]]
                inverter = re.fullmatch(r"\(?\s*!\s*\(?\s*\w+\s*\)?\s*\)?", output["function"]) is not None
                network[name] = {"clock": clock, "master": instance["master"], "parent": parent,
                                 "gate": cell["kind"] == "gate", "inverter": inverter}
                for pin_out in outputs:
                    value = instance["pins"].get(pin_out)
                    if value is not None and value not in seen:
                        seen.add(value)
                        todo.append((value, name))
    return network, sinks, diodes


def ancestors(network, name):
    chain = []
    while name is not None:
        chain.append(name)
        name = network[name]["parent"]
    return chain


# PARTS
# clk_core by part; the other clocks by trunk and tree. A free tap is a
# branch buffer with no trunk cell below it.
def classify(network, report):
    below = {name: [] for name in network}
    for name, entry in network.items():
        if entry["parent"] is not None:
            below[entry["parent"]].append(name)

    def has_trunk_below(name):
        todo = list(below[name])
        while todo:
            current = todo.pop()
            if TRUNK.match(current):
                return True
            todo.extend(below[current])
        return False

    taps = {name for name in network if BRANCH.match(name) and not has_trunk_below(name)}
    parts = {}
    for name, entry in network.items():
        chain = ancestors(network, name)[1:]
        gated = any(network[upper]["gate"] for upper in chain)
        trunk_above = next((upper for upper in chain if TRUNK.match(upper)), None)
        under_tap = trunk_above in taps and not TRUNK.match(name)
        fits_tree = TREE.match(name) or BALANCE.match(name) or entry["inverter"]
        part = None
        if entry["clock"] == "clk_core":
            if entry["gate"] and not gated:
                part = "clock gates"
            elif gated and not TRUNK.match(name) and fits_tree:
                part = "trees below gates"
            elif TRUNK.match(name) and not gated:
                part = "trunk"
            elif under_tap and fits_tree:
                part = "free trees"
            elif BALANCE.match(name):
                part = "balance ahead of gates and taps"
        elif not entry["gate"] and not gated:
            if TRUNK.match(name) or (BALANCE.match(name) and not under_tap):
                part = "trunk"
            elif under_tap and fits_tree:
                part = "tree"
        if part is None:
            report.fail("clock cell %s (%s) fits no part of the %s network" % (name, entry["master"], entry["clock"]))
        parts[name] = part
    return parts, taps


# What lies below each cell: clock gates, free taps, or taps of partition pins
def feeds_of(network, taps, sinks):
    below = {}
    for name, entry in network.items():
        if entry["parent"] is not None:
            below.setdefault(entry["parent"], []).append(name)
    partition_taps = {sink["parent"] for sink in sinks if sink["kind"] == "partition"}
    feeds = {}

    def visit(name):
        if name not in feeds:
            if network[name]["gate"]:
                found = {"gates"}
            elif name in taps:
                found = {"partition pins" if name in partition_taps else "free taps"}
            else:
                found = set()
                for child in below.get(name, []):
                    found |= visit(child)
            feeds[name] = found
        return feeds[name]

    for name in network:
        visit(name)
    return feeds


# POWER
def read_power(folder):
    power = {}
    path = Path(folder) / "instances.tsv"
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        raise ValueError("%s: no instance and total_w columns" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            power[fields[header.index("instance")]] = float(fields[header.index("total_w")]) * 1000
        except ValueError:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line[:120])) from None
    return power


def read_clock_groups(folder):
    path = Path(folder) / "clocks.log"
    group = set()
    clocks = []
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise ValueError("%s: cut off before its last line" % path)
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if words[:1] == ["GROUP"] and len(words) == 3 and words[1] in ("clock", "sequential"):
            if words[1] == "clock":
                group.add(words[2])
        elif words[:1] == ["CLOCK"] and len(words) == 4:
            clocks.append(words[1])
        else:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line[:120]))
    return group, clocks


def print_power(network, parts, feeds, power, figure, group, diodes, report, rows):
    print("CLOCK NETWORK POWER")
    print("typical corner, func, the workload's activity, per instance as the sign-off's power check gives it")
    print("  %-8s %-32s %6s %10s" % ("clock", "part", "cells", "power_mw"))
    total = 0.0
    clocks = sorted({entry["clock"] for entry in network.values()}, key=lambda c: (c != "clk_core", c))
    for clock in clocks:
        for part in CORE_PARTS if clock == "clk_core" else OTHER_PARTS:
            members = [name for name, entry in network.items() if entry["clock"] == clock and parts[name] == part]
            missing = [name for name in members if name not in power]
            if missing:
                report.fail("%s %s: %d cells without power, such as %s" % (clock, part, len(missing), missing[0]))
            value = sum(power.get(name, 0.0) for name in members)
            total += value
            print("  %-8s %-32s %6d %10.3f" % (clock, part, len(members), value))
            rows.append({"clock": clock, "part": part, "cells": len(members), "power_mw": "%.4f" % value})
    unplaced = [name for name in network if parts[name] is None]
    if unplaced:
        value = sum(power.get(name, 0.0) for name in unplaced)
        total += value
        print("  %-8s %-32s %6d %10.3f" % ("any", "no part", len(unplaced), value))
        rows.append({"clock": "any", "part": "no part", "cells": len(unplaced), "power_mw": "%.4f" % value})
    print("  %-8s %-32s %6d %10.3f" % ("all", "traced network", len(network), total))
    print("  %-8s %-32s %6s %10.3f" % ("all", "sign-off clock_power_mw", "", figure))
    print("  %-8s %-32s %6s %+10.3f" % ("all", "traced less sign-off", "", total - figure))
    rows.append({"clock": "all", "part": "traced network", "cells": len(network), "power_mw": "%.4f" % total})
    rows.append({"clock": "all", "part": "sign-off clock_power_mw", "cells": "", "power_mw": "%.4f" % figure})
    split = {}
    for name, part in parts.items():
        if part == "balance ahead of gates and taps":
            key = " and ".join(sorted(feeds[name])) or "no sink below"
            cells, value = split.get(key, (0, 0.0))
            split[key] = (cells + 1, value + power.get(name, 0.0))
    print("clk_core balance stages by what lies below them: " + ", ".join(
        "%s %d (%.3f mW)" % (key, cells, value) for key, (cells, value) in sorted(split.items())))

    # What the sign-off counts as clock: every instance with an output that
    # carries a clock. The cells on one side only explain the difference.
    extra = sorted(set(network) - group)
    absent = sorted(group - set(network))
    print("sign-off clock group: %d instances, %.3f mW; traced only: %d (%.3f mW); sign-off only: %d (%.3f mW)" % (
        len(group), sum(power.get(name, 0.0) for name in group), len(extra), sum(power.get(n, 0.0) for n in extra),
        len(absent), sum(power.get(n, 0.0) for n in absent)))
    for name in (extra + absent)[:10]:
        print("  %s %s %.4f mW" % ("traced only" if name in extra else "sign-off only", name, power.get(name, 0.0)))
    print("the flops' own clock pin power is in the sign-off's registers group, and each cell's figure holds the "
          "switching of the net it drives; %d antenna diodes on clock nets draw no power of the network" % diodes)
    print()


# GROUPS
# The sinks below each clock gate, and below each free tap without a gate
# between, with the cells between the group's head and each sink.
def groups_of(network, sinks, taps):
    groups = {}
    for sink in sinks:
        if sink["kind"] == "partition":
            continue
        chain = ancestors(network, sink["parent"]) if sink["parent"] is not None else []
        head = next((name for name in chain if network[name]["gate"] or name in taps), None)
        if head is None:
            head = "%s off the taps" % sink["clock"]
            between = chain
        else:
            between = chain[:chain.index(head)]
        group = groups.setdefault(head, {"clock": sink["clock"], "sinks": [], "cells": set(),
                                         "gate": head in network and network[head]["gate"]})
        group["sinks"].append({"sink": sink, "levels": len(between),
                               "inversions": sum(network[name]["inverter"] for name in between)})
        group["cells"].update(between)
    return groups


def print_groups(network, groups, sessions, report, rows):
    arrivals = {}
    for corner, result in sessions.items():
        for arrival in result["arrivals"]:
            arrivals[(corner, arrival["clock"], arrival["pin"])] = arrival
    print("CLOCK GROUPS")
    print("below each clock gate and each free tap: sinks (flops, latches, SRAM clock pins), cells between head and "
          "sink, most cells on one path (levels), inverters on a path and the sinks behind an odd count of them, "
          "cells above the head "
          "(balance stages among them); mean of the late arrivals and the latest late arrival, ns")
    print("  %-54s %-8s %5s %5s %6s %5s %4s %9s" % ("head", "clock", "sinks", "cells", "levels", "inv", "odd",
                                                    "above") +
          "".join(" %13s" % ("%s mean/max" % corner) for corner in CORNERS))
    order = sorted(groups, key=lambda head: (not groups[head]["gate"], groups[head]["clock"] != "clk_core",
                                             groups[head]["clock"], head))
    for head in order:
        group = groups[head]
        above = ancestors(network, head)[1:] if head in network else []
        balance = sum(1 for name in above if BALANCE.match(name))
        inversions = sorted({entry["inversions"] for entry in group["sinks"]})
        odd = sum(entry["inversions"] % 2 for entry in group["sinks"])
        inverted = "%d" % inversions[0] if len(inversions) == 1 else "%d-%d" % (inversions[0], inversions[-1])
        row = {"head": head, "kind": "gate" if group["gate"] else "tap", "clock": group["clock"],
               "sinks": len(group["sinks"]), "cells": len(group["cells"]),
               "levels": max(entry["levels"] for entry in group["sinks"]), "inversions": inverted, "odd": odd,
               "above": len(above), "above_balance": balance}
        times = []
        for corner in CORNERS:
            if corner not in sessions:
                times.append("%13s" % "-")
                continue
            late = []
            for entry in group["sinks"]:
                sink = entry["sink"]
                arrival = arrivals.get((corner, sink["clock"], "%s/%s" % (sink["instance"], sink["pin"])))
                if arrival is None or arrival["late"] is None:
                    report.fail("%s %s: no arrival of %s at %s/%s" % (corner, head, sink["clock"], sink["instance"],
                                                                     sink["pin"]))
                    continue
                late.append(arrival["late"])
            if late:
                row["%s_mean_ns" % corner] = "%.4f" % (sum(late) / len(late))
                row["%s_max_ns" % corner] = "%.4f" % max(late)
                times.append("%6.3f/%6.3f" % (sum(late) / len(late), max(late)))
            else:
                times.append("%13s" % "-")
        print("  %-54s %-8s %5d %5d %6d %5s %4d %9s" % (
            head, group["clock"], row["sinks"], row["cells"], row["levels"], row["inversions"], odd,
            "%d (%d)" % (len(above), balance)) + "".join(" " + text for text in times))
        rows.append(row)
    gates = [g for g in groups.values() if g["gate"]]
    odd = [head for head in order if any(entry["inversions"] % 2 for entry in groups[head]["sinks"])]
    print("groups with sinks behind an odd count of inverters: %s" % (" ".join(odd) or "none"))
    def kinds(chosen):
        counts = {}
        for group in chosen:
            for entry in group["sinks"]:
                counts[entry["sink"]["kind"]] = counts.get(entry["sink"]["kind"], 0) + 1
        return "%d sinks (%s)" % (sum(counts.values()), ", ".join("%d %s" % (n, k) for k, n in sorted(counts.items())))

    print("%d clock gates over %s, %d tree cells, at most %d levels; %d free groups over %s" % (
        len(gates), kinds(gates), sum(len(g["cells"]) for g in gates),
        max((entry["levels"] for g in gates for entry in g["sinks"]), default=0),
        len(groups) - len(gates), kinds([g for g in groups.values() if not g["gate"]])))
    print()


# PARTITION PINS
def print_pins(sessions, views, report, rows):
    print("PARTITION CLOCK PINS")
    print("pin late arrival (first cells inside the partition), latest sink = pin late + max_clock_tree_path of the "
          "corner's view at its first input slew, lag = clk_adc pin late - clk_core pin late, ns")
    print("  %-6s %-9s %9s %9s %9s %9s %9s %9s %8s" % ("corner", "partition", "core_pin", "core_tree", "core_last",
                                                       "adc_pin", "adc_tree", "adc_last", "adc_lag"))
    for corner in CORNERS:
        result = sessions.get(corner)
        view = views.get(corner)
        if result is None or view is None:
            continue
        for instance in result["instances"]:
            row = {"corner": corner, "partition": instance}
            cells = []
            for clock in ("clk_core", "clk_adc"):
                pin = result["pin_arrivals"].get((clock, "%s/%s" % (instance, clock)))
                path = view["paths"].get((clock, "max_clock_tree_path"))
                if pin is None or pin["late"] is None:
                    report.fail("%s %s: no pin_arrival of %s" % (corner, instance, clock))
                if path is None:
                    report.fail("%s view: no max_clock_tree_path on pin %s" % (corner, clock))
                if pin is None or pin["late"] is None or path is None:
                    cells += ["-"] * 3
                    continue
                row.update({clock + "_pin_ns": "%.4f" % pin["late"], clock + "_tree_ns": "%.4f" % path,
                            clock + "_latest_ns": "%.4f" % (pin["late"] + path)})
                cells += ["%.3f" % pin["late"], "%.3f" % path, "%.3f" % (pin["late"] + path)]
            lag = "-"
            if "clk_core_pin_ns" in row and "clk_adc_pin_ns" in row:
                lag = "%.3f" % (float(row["clk_adc_pin_ns"]) - float(row["clk_core_pin_ns"]))
                row["adc_lag_ns"] = lag
            print("  %-6s %-9s %9s %9s %9s %9s %9s %9s %8s" % (corner, instance, *cells, lag))
            rows.append(row)
    print()


# HOLD-FIX CELLS
def read_hold_session(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("%s: cut off before its end line" % path)
    session = {"cells": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[:1] in (["mode"], ["corner"]) and len(words) == 2:
                session[words[0]] = words[1]
            elif words[:1] == ["hold_cell"] and len(words) == 8:
                session["cells"][words[1].replace("\\", "")] = {
                    "master": words[2], "slack": None if words[3] == "none" else float(words[3]),
                    "launch": words[4], "capture": words[5], "start": words[6], "end": words[7]}
            else:
                raise ValueError
        except ValueError:
            raise ValueError("%s:%d: cannot read '%s'" % (path, number, line[:120])) from None
    for key in ("mode", "corner"):
        if key not in session:
            raise ValueError("%s: no %s line" % (path, key))
    return session


def hold_fix_cells(def_file, lef):
    design = read_def(def_file)
    sizes = read_lef_sizes(lef)
    if not sizes:
        raise ValueError("no cell sizes in %s" % " ".join(lef))
    cells = [c for c in design["components"] if c["master"] in sizes and not FILL_CELL.match(c["master"])]
    return {c["name"].replace("\\", ""): c["master"] for c in cells
            if (HOLD_NAME.match(c["name"]) or DELAY_CELL.match(c["master"])) and not SPARE_NAME.match(c["name"])}


def print_hold(fixes, sessions, summaries, blocks, report, cell_rows, count_rows):
    print("HOLD-FIX CELLS")
    print("the worst hold path through each cell in each flat session; its binding scene is the one of least slack "
          "(ties to the first of %s and %s)" % (", ".join(MODES), ", ".join(CORNERS)))
    for mode, corner in SCENES:
        if (mode, corner) not in sessions:
            report.fail("%s %s: no hold-cell session" % (mode, corner))
    for (mode, corner), summary in sorted(summaries.items()):
        missing = missing_parasitics(summary, blocks)
        if missing:
            report.fail("%s %s: timed without parasitics of %s" % (mode, corner, ", ".join(missing)))
    for (mode, corner), session in sorted(sessions.items()):
        found = set(session["cells"])
        if found != set(fixes):
            report.fail("%s %s: %d hold-fix cells timed, %d in the layout, %d of them not timed" % (
                mode, corner, len(found), len(fixes), len(set(fixes) - found)))
        summary = summaries.get((mode, corner))
        if summary is None:
            continue
        # No path through one cell can be worse than the worst of its pair.
        for name, cell in session["cells"].items():
            if cell["slack"] is None:
                continue
            worst = summary["slack"].get(("hold", cell["launch"], cell["capture"]))
            if worst is None or cell["slack"] < worst - 1e-4:
                report.fail("%s %s: %s at %+.4f ns, worse than the worst hold of %s -> %s (%s)" % (
                    mode, corner, name, cell["slack"], cell["launch"], cell["capture"], worst))
                break

    counts = {}
    ties = {}
    for name in sorted(fixes):
        scenes = [(sessions[s]["cells"][name]["slack"], index, s) for index, s in enumerate(SCENES)
                  if s in sessions and name in sessions[s]["cells"] and sessions[s]["cells"][name]["slack"] is not None]
        row = {"cell": name, "master": fixes[name]}
        for mode, corner in SCENES:
            cell = sessions.get((mode, corner), {"cells": {}})["cells"].get(name)
            row["%s_%s_ns" % (mode, corner)] = "-" if cell is None or cell["slack"] is None else "%.4f" % cell["slack"]
        if scenes:
            scenes.sort()
            slack, _, (mode, corner) = scenes[0]
            alike = sorted({s[2][0] for s in scenes if s[0] - slack < 1e-5}, key=MODES.index)
            if len(alike) > 1:
                ties[" and ".join(alike)] = ties.get(" and ".join(alike), 0) + 1
            cell = sessions[(mode, corner)]["cells"][name]
            if mode == "func":
                cause = "func hold"
            elif cell["launch"] != cell["capture"]:
                cause = "window"
            else:
                cause = "test-mode hold"
            key = (cell["launch"], cell["capture"], mode, corner, cause)
            row.update({"launch": cell["launch"], "capture": cell["capture"], "mode": mode, "corner": corner,
                        "slack_ns": "%.4f" % slack, "cause": cause, "start": cell["start"], "end": cell["end"]})
        else:
            key = ("-", "-", "-", "-", "no path")
            row.update({"launch": "-", "capture": "-", "mode": "-", "corner": "-", "slack_ns": "-",
                        "cause": "no path", "start": "-", "end": "-"})
        entry = counts.setdefault(key, {"cells": 0, "least": None})
        entry["cells"] += 1
        if scenes and (entry["least"] is None or scenes[0][0] < entry["least"]):
            entry["least"] = scenes[0][0]
        cell_rows.append(row)

    print("  %-8s %-8s %-8s %-6s %-15s %6s %10s" % ("launch", "capture", "mode", "corner", "cause", "cells",
                                                    "least_ns"))
    for key in sorted(counts, key=lambda k: (k[4], k[0], k[1], MODES.index(k[2]) if k[2] in MODES else 9,
                                             CORNERS.index(k[3]) if k[3] in CORNERS else 9)):
        entry = counts[key]
        least = "-" if entry["least"] is None else "%+.3f" % entry["least"]
        print("  %-8s %-8s %-8s %-6s %-15s %6d %10s" % (*key, entry["cells"], least))
        count_rows.append(dict(zip(("launch", "capture", "mode", "corner", "cause"), key),
                               cells=entry["cells"], least_ns=least))
    print("  by cause: " + ", ".join("%s %d" % (cause, sum(e["cells"] for k, e in counts.items() if k[4] == cause))
                                     for cause in ("window", "test-mode hold", "func hold", "no path")) +
          "; %d cells in all" % len(fixes))
    print("  least slack alike in several modes: " + (", ".join("%s %d" % item for item in sorted(ties.items()))
                                                       or "none"))
    unbound = [row["cell"] for row in cell_rows if row["cause"] == "no path"]
    if unbound:
        print("  no hold path through: " + " ".join(unbound[:20]) + (" ..." if len(unbound) > 20 else ""))
    print()


def write_csv(path, rows):
    fields = []
    for row in rows:
        fields += [key for key in row if key not in fields]
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, restval="-")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="The top's clock network by part, per gate and tap, the partitions' "
                                                 "clock pins and the hold-fix cells by cause")
    parser.add_argument("--netlist", required=True, type=Path, help="the top's routed netlist")
    parser.add_argument("--power", required=True, type=Path, help="the sign-off's power folder of the top")
    parser.add_argument("--report", required=True, type=Path, help="the sign-off's report.json of the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty, for pin directions")
    parser.add_argument("--views", required=True, type=Path, help="folder of the partition's fcp_probe_CORNER.lib")
    parser.add_argument("--arrivals", nargs="+", required=True, type=Path, help="func flat sessions, one a corner")
    parser.add_argument("--hold", nargs="+", required=True, type=Path, help="hold-cell sessions, one a scene")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the standard-cell LEF")
    parser.add_argument("--blocks", type=int, default=4, help="partition instances that must carry parasitics")
    parser.add_argument("--csv", type=Path, help="prefix of the CSV tables")
    args = parser.parse_args()
    report = Report()

    def attempt(what, function, *values):
        try:
            return function(*values)
        except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
            report.fail("cannot read %s: %s" % (what, error))
            return None

    # INPUTS
    views = {}
    for corner in CORNERS:
        view = attempt("the %s view" % corner, read_liberty, [args.views / ("fcp_probe_%s.lib" % corner)])
        if view is not None:
            if "fcp_probe" not in view:
                report.fail("cannot read the %s view: no cell fcp_probe" % corner)
            else:
                views[corner] = view["fcp_probe"]
    cells = attempt("the Liberty", read_liberty, args.liberty)
    if cells is not None and views:
        cells["fcp_probe"] = dict(next(iter(views.values())), kind="partition")
    design = attempt("the netlist", read_netlist, args.netlist)
    power = attempt("the power table", read_power, args.power)
    clock_groups = attempt("the sign-off's clock groups", read_clock_groups, args.power)
    figure = attempt("report.json", lambda path: float(json.loads(path.read_text())["figures"]["clock_power_mw"]),
                     args.report)
    sessions = {}
    for path in args.arrivals:
        result = attempt("a func session", read_session, path)
        if result is None:
            continue
        if result["mode"] != "func" or result["corner"] in sessions:
            report.fail("%s: a %s %s session where one func session a corner is expected" % (
                path, result["mode"], result["corner"]))
            continue
        missing = missing_parasitics(result, args.blocks)
        if missing:
            report.fail("%s: timed without parasitics of %s" % (path, ", ".join(missing)))
        sessions[result["corner"]] = result
    for corner in CORNERS:
        if corner not in sessions:
            report.fail("func %s: no flat session" % corner)
    holds = {}
    summaries = {}
    for path in args.hold:
        session = attempt("a hold-cell session", read_hold_session, path)
        summary = attempt("a hold-cell session's summary", read_result, path.with_suffix(".rpt"))
        if session is None:
            continue
        scene = (session["mode"], session["corner"])
        if scene in holds or scene not in SCENES:
            report.fail("%s: a second or unknown scene %s %s" % (path, *scene))
            continue
        holds[scene] = session
        if summary is not None:
            summaries[scene] = summary
    fixes = attempt("the hold-fix cells of the DEF", hold_fix_cells, args.def_file, args.lef)

    print("top %s" % args.netlist)
    power_rows, group_rows, pin_rows, cell_rows, count_rows = [], [], [], [], []

    # CLOCK NETWORK
    if design is not None and cells is not None and clock_groups is not None:
        network, sinks, diodes = trace(design, cells, clock_groups[1], report)
        parts, taps = classify(network, report)
        sink_counts = {}
        for sink in sinks:
            sink_counts.setdefault((sink["clock"], sink["kind"]), 0)
            sink_counts[(sink["clock"], sink["kind"])] += 1
        print("clock sinks: " + ", ".join("%s %d %s" % (clock, count, kind)
                                          for (clock, kind), count in sorted(sink_counts.items())))
        print()
        if power is not None and figure is not None:
            print_power(network, parts, feeds_of(network, taps, sinks), power, figure, clock_groups[0], diodes,
                        report, power_rows)
        groups = groups_of(network, sinks, taps)
        print_groups(network, groups, sessions, report, group_rows)
    else:
        report.fail("clock network not traced: its inputs were not read")
    print_pins(sessions, views, report, pin_rows)
    if fixes is not None:
        print_hold(fixes, holds, summaries, args.blocks, report, cell_rows, count_rows)
    else:
        report.fail("hold-fix cells not reported: the DEF was not read")

    if args.csv:
        for suffix, rows in (("power", power_rows), ("groups", group_rows), ("pins", pin_rows),
                             ("hold_cells", cell_rows), ("hold", count_rows)):
            write_csv("%s_%s.csv" % (args.csv, suffix), rows)
    if report.failures:
        print("FAIL clock report: %d inputs or cells could not be read or placed" % report.failures)
        return 1
    print("clock report complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
