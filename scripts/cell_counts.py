#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from check_floorplan import footprint, read_def

# UNITS OF THE TOP
# First match wins, on the instance name without its escape. The prefixes
# follow the instance names of the top's RTL.
UNIT_RULES = [
    ("MAC columns", r"^u_fit\.u_mac\."),
    ("matrix access", r"^u_fit\.u_(host|matrix[01])\."),
    ("fit collection, banks and schedule", r"^u_fit\."),
    ("history", r"^u_history\."),
    ("stream and send buffer", r"^u_stream\."),
    ("synchronizers", r"^u_(bridge|marker)\.u_\w+_sync\."),
    ("host bridge", r"^u_bridge\."),
    ("registers", r"^u_regs\."),
    ("acquisition control", r"^u_control\."),
    ("partition ports", r"^g_group\[\d+\]\.u_port\."),
    ("ADC capture ranks", r"^g_group\[\d+\]\.u_rank\."),
    ("reset synchronizers", r"^(g_group\[\d+\]\.)?u_reset_\w+\."),
    ("start marker", r"^u_marker\."),
]

# Top ports and partition pins by name, for cells that drive nothing else
PIN_RULES = [
    ("stream and send buffer", r"^coef_"),
    ("host bridge", r"^apb_"),
    ("start marker", r"^(adc_start|cfg_arm)$"),
    ("ADC capture ranks", r"^adc\d?_"),
    ("reset synchronizers", r"^rst_"),
    ("scan and test", r"^(scan_in|scan_out|scan_en|test_mode)$"),
    ("partition ports", r"^prd_"),
    ("registers", r"^cfg_(valid|addr|data)$"),
    ("acquisition control", r"^cfg_break$"),
]
UNIT_ORDER = [unit for unit, _ in UNIT_RULES] + ["scan and test"]

# ROUTED CAUSES
# Instance names that the flow, its repair steps and the project's own
# scripts give. A buffer named rebuffer<N> is a setup repair buffer, except
# where the placed DEF has it and the floorplan DEF has not: timing-driven
# global placement buffers the nets under that name.
CAUSES = [
    ("logic from synthesis", False),
    ("logic rebuilt by setup repair", False),
    ("clock tree", True),
    ("clock gate trees", True),
    ("clock trunks", True),
    ("clock balance stages", True),
    ("clock root and lag buffers", True),
    ("ADC reset trunk", True),
    ("placement repair repeaters", True),
    ("setup repair buffers", True),
    ("hold repair", True),
    ("port buffers", True),
    ("scan port buffers", True),
    ("removal delay cells", True),
    ("window delay cells", True),
    ("scan lockup latches", False),
    ("spare cells", False),
    ("ties", False),
    ("antenna diodes at the partitions", False),
    ("antenna diodes of the router", False),
]
BUFFERING = {cause for cause, buffering in CAUSES if buffering}
TRUNK_CAUSES = ["clock trunks", "clock balance stages", "clock root and lag buffers"]
DIODES = {"antenna diodes at the partitions", "antenna diodes of the router"}
NAME_CAUSES = [
    ("logic rebuilt by setup repair", r"^remap\d+$"),
    ("clock tree", r"^clkbuf_|^clock_invert_adc_|^clock_group_tree_"),
    ("clock trunks", r"^clock_(trunk|branch|match|split|feed_gates)_|^eco_clock_feed_gates_line_\d+$"),
    ("clock gate trees", r"^clock_gate_tree_"),
    ("clock balance stages", r"^(eco_)?clock_(balance|shared)_\d+$"),
    ("ADC reset trunk", r"^reset_(trunk|tap)_adc_"),
    ("clock root and lag buffers", r"^(clock_root_|clock_lag_|eco_clock_lag_)"),
    ("placement repair repeaters", r"^(fanout|load_slew|max_cap|wire)\d+$"),
    ("setup repair buffers", r"^split\d+$"),
    ("hold repair", r"^hold\d+$|^pointer_hold_\d+$"),
    ("port buffers", r"^(input|output)\d+$|^eco_input_\d+$"),
    ("scan port buffers", r"^scan_(in|out)_buffer_\d+$"),
    ("removal delay cells", r"^(removal_delay|eco_removal)_\d+$"),
    ("window delay cells", r"^(eco_)?window_delay_\d+$"),
    ("antenna diodes at the partitions", r"^partition_(gate_)?antenna_\d+$"),
    ("antenna diodes of the router", r"^ANTENNA_\d+$"),
]
REBUFFER = re.compile(r"^rebuffer\d+$")
LOCKUP = re.compile(r"^scan_lockup_")
# Spare clusters, their ties included (flow/spares.tcl)
SPARE = re.compile(r"^spare_\d+_[a-z]+_\d+$")
# The clock inverters of the falling-edge ranks are copied per sink cluster
# under the name of the synthesized inverter with a suffix.
INVERTER_COPY = re.compile(r"^(_\d+_)_\d+$")
# Every repair step counts one index up across the stages, so a numbered
# repair name at or below the placed DEF's highest index was made by then.
REPAIR_INDEX = re.compile(r"^(rebuffer|remap|fanout|load_slew|max_cap|wire|split|hold|input|output)(\d+)$")

ANONYMOUS = re.compile(r"^_\d+_$")
FILL = re.compile(r"^sg13g2_(fill|decap)|^FILLER_|^TAP_")
TIE = re.compile(r"^sg13g2_tie")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
REGIONS = ["south spine", "north band", "fit region", "channels", "partitions", "outside"]
SHOWN = 8
ENDS_SHOWN = 15


def unescape(name):
    return name.replace("\\", "")


def first_match(rules, name):
    for label, pattern in rules:
        if re.search(pattern, name):
            return label
    return None


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = name = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macro = masters[name] = {"class": None, "size": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
            elif pin is None and words[0] == "CLASS" and len(words) > 1:
                macro["class"] = words[1]
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                macro["pins"][pin][words[0].lower()] = words[1]
    for name, macro in masters.items():
        macro["directions"] = {}
        for pin, info in macro["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            macro["directions"][re.sub(r"\[\d+\]$", "", pin)] = info["direction"]
        if macro["class"] == "CORE" and macro["size"] is None:
            raise ValueError("LEF macro %s has no SIZE" % name)
    return masters


# NETLIST
TOKEN = re.compile(r"(/\*.*?\*/|//[^\n]*)|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        comment, escaped, word, number, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("name", escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))
    return tokens


class Netlist:
    """One flat module: its ports, its instances and the nets on their pins."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.tokens = tokenize(Path(path).read_text(errors="replace"))
        self.position = 0
        self.parse()

    def fail(self, message):
        raise ValueError("%s: %s (token %d)" % (self.path, message, self.position))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("ends early")
        if value is not None and token[1] != value:
            self.fail("'%s' where '%s' was expected" % (token[1], value))
        self.position += 1
        return token[1]

    def parse(self):
        modules = 0
        while self.peek()[0] is not None:
            word = self.take()
            if word != "module":
                self.fail("'%s' outside a module" % word)
            modules += 1
            if modules > 1:
                self.fail("more than one module, the netlist must be flat")
            self.name = self.take()
            while self.take() != ";":
                pass
            self.parse_body()

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_body(self):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                span = self.parse_range()
                while True:
                    name = self.take()
                    if span:
                        self.ranges[name] = span
                    if word != "wire":
                        self.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.fail("assign statements are not read")
            else:
                self.parse_instance(word)

    def parse_instance(self, master):
        name = self.take()
        if name == "#":
            self.fail("parameters on instance of %s" % master)
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail("instance %s twice" % name)
        self.instances[name] = {"master": master, "pins": pins}

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.parse_expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.parse_expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return [None]
        if kind != "name":
            self.fail("'%s' in a connection" % value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]


def port_bits(netlist):
    for name, direction in netlist.ports.items():
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                yield "%s[%d]" % (name, bit), name, direction
        else:
            yield name, name, direction


def connect(netlist, masters):
    """Drivers and loads of every net: (instance, pin) or (None, port)."""
    drivers = {}
    loads = defaultdict(list)
    for net, port, direction in port_bits(netlist):
        if direction == "input":
            drivers[net] = (None, port)
        elif direction == "output":
            loads[net].append((None, port))
        else:
            raise ValueError("%s: port %s is %s" % (netlist.path, port, direction))
    for name, instance in netlist.instances.items():
        master = masters.get(instance["master"])
        if master is None:
            raise ValueError("%s: no LEF macro %s for %s" % (netlist.path, instance["master"], name))
        for pin, nets in instance["pins"].items():
            direction = master["directions"].get(pin)
            if direction not in ("INPUT", "OUTPUT"):
                raise ValueError("%s: pin %s of %s has direction %s" % (netlist.path, pin, instance["master"], direction))
            for net in nets:
                if net is None:
                    continue
                if direction == "OUTPUT":
                    if net in drivers:
                        raise ValueError("%s: net %s has two drivers" % (netlist.path, net))
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


# UNIT MAPPING
def assign_units(netlist, masters):
    """The unit of every cell and how it was found, and the cells that have none."""
    drivers, loads = connect(netlist, masters)
    rank = {unit: index for index, unit in enumerate(UNIT_ORDER)}
    units = {}
    method = {}
    unknown = []
    anonymous = []
    for name, instance in netlist.instances.items():
        if ANONYMOUS.match(name):
            anonymous.append(name)
            continue
        unit = first_match(UNIT_RULES, name)
        if unit is None and masters[instance["master"]]["class"] == "BLOCK":
            continue
        if unit is None:
            unknown.append(name)
            continue
        units[name] = unit
        method[name] = "name"

    outputs = {}
    inputs = {}
    for name in anonymous:
        pins = netlist.instances[name]["pins"]
        directions = masters[netlist.instances[name]["master"]]["directions"]
        outputs[name] = [net for pin, nets in pins.items() if directions[pin] == "OUTPUT" for net in nets if net]
        inputs[name] = [net for pin, nets in pins.items() if directions[pin] == "INPUT" for net in nets if net]

    def vote(names):
        tally = Counter(names)
        if not tally:
            return None
        return min(tally, key=lambda unit: (-tally[unit], rank[unit]))

    def load_unit(instance, pin):
        if instance is None:
            return first_match(PIN_RULES, pin)
        if instance in units:
            return units[instance]
        if masters[netlist.instances[instance]["master"]]["class"] == "BLOCK":
            return first_match(PIN_RULES, pin)
        return None

    # A cell belongs to the unit that takes its output, by a vote of the
    # load pins. Cells are taken from the loads back.
    waiting = {}
    users = defaultdict(set)
    for name in anonymous:
        behind = {instance for net in outputs[name] for instance, _ in loads[net]
                  if instance in outputs and instance != name}
        waiting[name] = len(behind)
        for instance in behind:
            users[instance].add(name)
    queue = deque(name for name in anonymous if not waiting[name])
    while queue:
        name = queue.popleft()
        unit = vote(unit for net in outputs[name] for instance, pin in loads[net]
                    for unit in [load_unit(instance, pin)] if unit)
        if unit:
            units[name] = unit
            method[name] = "loads"
        for user in users[name]:
            waiting[user] -= 1
            if not waiting[user]:
                queue.append(user)

    # Cells whose loads give no unit take the vote of their drivers.
    changed = True
    while changed:
        changed = False
        for name in anonymous:
            if name in units:
                continue
            found = []
            for net in inputs[name]:
                instance, pin = drivers.get(net, (None, None))
                if instance is None and pin is not None:
                    found.append(first_match(PIN_RULES, pin))
                elif instance in units:
                    found.append(units[instance])
            unit = vote(unit for unit in found if unit)
            if unit:
                units[name] = unit
                method[name] = "drivers"
                changed = True
    unknown += [name for name in anonymous if name not in units]
    return units, method, sorted(unknown)


def unit_table(netlist, masters, units, method):
    rows = {unit: {"cells": 0, "area": 0.0, "buffers": 0, "named": 0} for unit in UNIT_ORDER}
    for name, unit in units.items():
        master = netlist.instances[name]["master"]
        if masters[master]["class"] != "CORE":
            continue
        width, height = masters[master]["size"]
        row = rows[unit]
        row["cells"] += 1
        row["area"] += width * height
        row["buffers"] += 1 if BUFFER.match(master) else 0
        row["named"] += 1 if method[name] == "name" else 0
    return rows


# ROUTED DEF
def read_nets(path):
    """The connections of each net of a DEF, as (instance, pin) or ('PIN', port)."""
    nets = {}
    inside = False
    entry = None
    text = []
    with open(path, errors="replace") as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if entry is None and stripped.startswith("- "):
                entry = stripped.split()[1]
                text = [stripped[2 + len(entry) + 1:]]
            elif entry is not None and text is not None:
                text.append(stripped)
            if entry is not None and text is not None and ("+" in stripped or stripped.endswith(";")):
                head = " ".join(text).split("+")[0].split(";")[0]
                nets[unescape(entry)] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                text = None
            if entry is not None and stripped.endswith(";"):
                entry = None
    if not inside:
        raise ValueError("%s: no NETS section" % path)
    return nets


def region_of(center, plan):
    regions = plan["regions"]
    named = [("south spine", [regions["south_spine"]]), ("north band", [regions["north_band"]]),
             ("fit region", [regions["fit"]]), ("channels", regions["channels"]),
             ("partitions", regions["partitions"])]
    for label, boxes in named:
        for box in boxes:
            if box[0] <= center[0] < box[2] and box[1] <= center[1] < box[3]:
                return label
    return "outside"


def classify(level, masters, synthesized, floorplanned, placed):
    """The cause of every routed standard cell, and the cells that fit none."""
    causes = {}
    unknown = []
    for cell in level["cells"]:
        name, master = cell["name"], cell["master"]
        if LOCKUP.match(name):
            cause = "scan lockup latches"
        elif SPARE.match(name):
            cause = "spare cells"
        elif TIE.match(master):
            cause = "ties"
        elif name in synthesized:
            cause = "logic from synthesis"
        elif REBUFFER.match(name):
            cause = "placement repair repeaters" if name in placed and name not in floorplanned else "setup repair buffers"
        elif INVERTER_COPY.match(name) and INVERTER.match(synthesized.get(INVERTER_COPY.match(name).group(1), "")):
            cause = "clock tree"
        else:
            cause = first_match(NAME_CAUSES, name)
        if cause is None:
            unknown.append("%s (%s)" % (name, master))
        else:
            causes[name] = cause
    return causes, unknown


def stage_misses(routed_names, placed):
    """Repair names of the routed DEF that the placed DEF should hold and does not."""
    highest = max((int(REPAIR_INDEX.match(name).group(2)) for name in placed if REPAIR_INDEX.match(name)), default=0)
    return sorted(name for name in routed_names
                  if REPAIR_INDEX.match(name) and int(REPAIR_INDEX.match(name).group(2)) <= highest
                  and name not in placed)


def is_buffer(cell, cause):
    return bool(BUFFER.match(cell["master"]) or (cause in BUFFERING and INVERTER.match(cell["master"])))


# ENDS OF THE REPAIR BUFFERS
def end_label(instance, pin, cells, causes, units):
    if instance == "PIN":
        return "port %s" % re.sub(r"\[\d+\]$", "", pin)
    if instance not in cells:
        return "%s/%s" % (instance, re.sub(r"\[\d+\]$", "", pin))
    cause = causes[instance]
    if cause != "logic from synthesis":
        return cause
    if ANONYMOUS.match(instance):
        return "logic of %s" % units.get(instance, "the level")
    return re.sub(r"\[\d+\]$", "", instance.split("$")[0])


def repair_buffer_ends(level, masters, causes, units):
    """Repair buffers by the pin that drives their chain, by region and by the loads that each one feeds most."""
    cells = {cell["name"]: cell for cell in level["cells"]}
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, pins in level["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(level["masters"].get(instance))
            direction = master["directions"].get(re.sub(r"\[\d+\]$", "", pin)) if master else None
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
                outputs[instance].append(net)
            elif direction == "INPUT":
                loads[net].append((instance, pin))
                inputs[instance].append(net)
        ports = [("PIN", pin) for instance, pin in pins if instance == "PIN"]
        if net not in drivers and ports:
            drivers[net] = ports[0]
        elif ports:
            loads[net] += ports

    def repeater(name):
        return (name in cells and causes[name] in BUFFERING and len(inputs[name]) == 1
                and is_buffer(cells[name], causes[name]))

    ends = defaultdict(Counter)
    for name, cell in cells.items():
        if causes[name] not in ("placement repair repeaters", "setup repair buffers") or not repeater(name):
            continue
        current = name
        seen = {name}
        source = "no driver"
        while inputs[current] and inputs[current][0] in drivers:
            instance, pin = drivers[inputs[current][0]]
            if instance in seen or not repeater(instance):
                source = end_label(instance, pin, cells, causes, units)
                break
            seen.add(instance)
            current = instance
        sinks = Counter()
        queue = deque([name])
        seen = {name}
        while queue:
            for net in outputs[queue.popleft()]:
                for instance, pin in loads[net]:
                    if instance in seen:
                        continue
                    seen.add(instance)
                    if repeater(instance):
                        queue.append(instance)
                    elif instance == "PIN" or causes.get(instance) not in DIODES:
                        sinks[end_label(instance, pin, cells, causes, units)] += 1
        sink = min(sinks, key=lambda label: (-sinks[label], label)) if sinks else "no load"
        ends[source][cell["region"]] += 1
        ends[source]["load " + sink] += 1
    return ends


# REPORT
def format_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def percent(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "-"


def count_units(name, netlist, masters):
    """The unit table of a level, its CSV rows, its misses and the unit of every cell."""
    misses = []
    try:
        units, method, unknown = assign_units(netlist, masters)
    except ValueError as error:
        return [], [], ["%s unit: cannot follow the nets: %s" % (name, error)], {}
    if unknown:
        misses.append("%s unit: %d synthesized cells with no unit: %s" % (name, len(unknown), ", ".join(unknown[:SHOWN])))

    rows = unit_table(netlist, masters, units, method)
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "area", "buffers", "named")}
    table = []
    csv_rows = []
    for unit in UNIT_ORDER:
        row = rows[unit]
        table.append([unit, row["cells"], "%.0f" % row["area"], percent(row["cells"], total["cells"]),
                      row["buffers"], percent(row["buffers"], row["cells"]), row["named"]])
        csv_rows.append([name, "unit", unit, row["cells"], "%.1f" % row["area"], row["buffers"], row["named"]]
                        + [""] * len(REGIONS))
    table.append(["all units", total["cells"], "%.0f" % total["area"], "100.0", total["buffers"],
                  percent(total["buffers"], total["cells"]), total["named"]])
    lines = format_table("%s: synthesized standard cells by unit (%s)" % (name, netlist.path),
                         ["unit", "cells", "area_um2", "cells%", "buffers", "buffers%", "named"], table)
    lines.append("  Unnamed cells go with the unit that takes their output (%d), else with that of their "
                 "drivers (%d)." % (sum(1 for m in method.values() if m == "loads"),
                                    sum(1 for m in method.values() if m == "drivers")))
    lines.append("  Buffers are sg13g2_buf cells. SRAMs and partitions are left out.")
    lines.append("")
    return lines, csv_rows, misses, units


def count_causes(name, paths, netlist, masters, plan, units, trunk_max=None):
    """The cause table of a level, and the table of its repair buffers where the level has a plan."""
    netlist_path, floorplan_path, placed_path, routed_path = paths
    try:
        routed = read_def(routed_path)
        floorplanned = {unescape(c["name"]) for c in read_def(floorplan_path)["components"]}
        placed = {unescape(c["name"]) for c in read_def(placed_path)["components"]}
        nets = read_nets(routed_path) if plan else {}
    except (OSError, ValueError) as error:
        return [], [], ["%s cause: cannot read the inputs: %s" % (name, error)]

    if plan and any(abs(a - b) > 0.01 for a, b in zip(plan["die"], routed["die"])):
        return [], [], ["%s cause: the plan's die %s is not the routed die %s" % (
            name, " ".join("%g" % v for v in plan["die"]), " ".join("%g" % v for v in routed["die"]))]
    components = routed["components"]
    missing = sorted({c["master"] for c in components if c["master"] not in masters})
    if missing:
        return [], [], ["%s cause: no LEF macro for %s in %s" % (name, " ".join(missing), routed_path)]
    fills = [c for c in components if FILL.match(c["master"]) or FILL.match(c["name"])]
    fill_names = {c["name"] for c in fills}
    blocks = [c for c in components if masters[c["master"]]["class"] == "BLOCK"]
    misses = []
    cells = []
    for component in components:
        if component["name"] in fill_names or masters[component["master"]]["class"] != "CORE":
            continue
        size = masters[component["master"]]["size"]
        cell = {"name": unescape(component["name"]), "master": component["master"], "area": size[0] * size[1],
                "region": None}
        if plan and component["x"] is None:
            misses.append("%s cause: %s is not placed" % (name, cell["name"]))
        elif plan:
            box = footprint(component, {component["master"]: size})
            cell["region"] = region_of(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), plan)
        cells.append(cell)

    stale = stage_misses([c["name"] for c in cells], placed)
    if stale:
        return [], [], misses + ["%s cause: %d repair cells older than %s are not in it, so it is not of this run: %s"
                                 % (name, len(stale), placed_path, ", ".join(stale[:SHOWN]))]
    synthesized = {n: i["master"] for n, i in netlist.instances.items()}
    level = {"cells": cells, "nets": nets, "masters": {unescape(c["name"]): c["master"] for c in components}}
    causes, unknown = classify(level, masters, synthesized, floorplanned, placed)
    if unknown:
        misses.append("%s cause: %d routed cells fit no cause: %s" % (name, len(unknown), ", ".join(unknown[:SHOWN])))

    # TABLE BY CAUSE
    rows = {cause: {"cells": 0, "area": 0.0, "buffers": 0, "regions": Counter()} for cause, _ in CAUSES}
    for cell in cells:
        cause = causes.get(cell["name"])
        if cause is None:
            continue
        rows[cause]["cells"] += 1
        rows[cause]["area"] += cell["area"]
        rows[cause]["buffers"] += 1 if is_buffer(cell, cause) else 0
        rows[cause]["regions"][cell["region"]] += 1
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "area", "buffers")}
    regions = Counter()
    for row in rows.values():
        regions.update(row["regions"])
    columns = REGIONS if plan else []
    table = []
    csv_rows = []
    for cause, _ in CAUSES:
        row = rows[cause]
        table.append([cause, row["cells"], "%.0f" % row["area"], percent(row["cells"], total["cells"]),
                      percent(row["area"], total["area"]), row["buffers"]] + [row["regions"][r] for r in columns])
        csv_rows.append([name, "cause", cause, row["cells"], "%.1f" % row["area"], row["buffers"], ""]
                        + [row["regions"][r] if plan else "" for r in REGIONS])
    table.append(["standard cells", total["cells"], "%.0f" % total["area"], "100.0", "100.0", total["buffers"]]
                 + [regions[r] for r in columns])
    csv_rows.append([name, "cause", "standard cells", total["cells"], "%.1f" % total["area"], total["buffers"], ""]
                    + [regions[r] if plan else "" for r in REGIONS])
    lines = format_table("%s: routed standard cells by cause (%s)" % (name, routed_path),
                         ["cause", "cells", "area_um2", "cells%", "area%", "buffers"] + columns, table)

    # NOTES
    buffer_area = sum(c["area"] for c in cells if c["name"] in causes and is_buffer(c, causes[c["name"]]))
    ties = sum(1 for c in cells if c["name"] in causes and TIE.match(c["master"]))
    lines.append("  Buffers are buffer and delay cells, and the inverters of the buffering causes: %d cells (%s%%), "
                 "%.0f um2 (%s%% of the area). Without them and the ties: %d cells." % (
                     total["buffers"], percent(total["buffers"], total["cells"]), buffer_area,
                     percent(buffer_area, total["area"]), total["cells"] - total["buffers"] - ties))
    routed_names = {c["name"] for c in cells}
    synthesized_logic = [n for n, master in synthesized.items()
                         if masters[master]["class"] == "CORE" and not TIE.match(master)]
    gone = [n for n in synthesized_logic if n not in routed_names]
    gone_buffers = sum(1 for n in gone if BUFFER.match(synthesized[n]))
    gone_inverters = sum(1 for n in gone if INVERTER.match(synthesized[n]))
    kept = rows["logic from synthesis"]["cells"]
    lines.append("  Synthesis gave %d standard cells besides ties: %d are kept under their names, and repair removed "
                 "or rebuilt %d (%d buffers, %d inverters, %d others)." % (
                     len(synthesized_logic), kept, len(gone), gone_buffers, gone_inverters,
                     len(gone) - gone_buffers - gone_inverters))
    if kept + len(gone) != len(synthesized_logic):
        misses.append("%s cause: %d kept and %d gone of %d synthesized cells" % (
            name, kept, len(gone), len(synthesized_logic)))
    taps = sum(1 for c in fills if c["name"].startswith("TAP_"))
    lines.append("  Left out: %d fillers and %d tap cells (%s), and %d macros (%s)." % (
        len(fills) - taps, taps, " ".join(sorted({c["master"] for c in fills})) or "none", len(blocks),
        ", ".join("%d %s" % (count, master) for master, count in sorted(Counter(c["master"] for c in blocks).items()))
        or "none"))

    # TABLE BY DRIVER
    if plan and not unknown:
        ends = repair_buffer_ends(level, masters, causes, units)
        table = []
        for source, count in sorted(ends.items(), key=lambda item: (-sum(item[1][r] for r in REGIONS), item[0])):
            buffers = sum(count[r] for r in REGIONS)
            sinks = Counter({key[5:]: value for key, value in count.items() if key.startswith("load ")})
            sink = min(sinks, key=lambda label: (-sinks[label], label))
            table.append([source, buffers] + [count[r] for r in REGIONS] + ["%s (%d)" % (sink, sinks[sink])])
            csv_rows.append([name, "driver", "%s to %s" % (source, sink), buffers, "", "", ""]
                            + [count[r] for r in REGIONS])
        lines.append("")
        lines += format_table("%s: placement and setup repair buffers by the driver of their chain" % name,
                              ["driver", "buffers"] + REGIONS + ["loads of most"], table[:ENDS_SHOWN])

    # TRUNK AND BALANCE CELLS
    if trunk_max is not None:
        trunk = sum(rows[cause]["cells"] for cause in TRUNK_CAUSES)
        line = "%s trunk and balance cells: %d (%s), at most %d" % (
            name, trunk, ", ".join("%s %d" % (cause, rows[cause]["cells"]) for cause in TRUNK_CAUSES), trunk_max)
        if trunk <= trunk_max:
            lines.append("PASS " + line)
        else:
            misses.append(line)
    lines.append("")
    return lines, csv_rows, misses


def main():
    parser = argparse.ArgumentParser(description="Cells of the top by unit and of each routed level by cause")
    parser.add_argument("out_dir", type=Path, help="folder for cell_counts.txt and cell_counts.csv")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "NETLIST", "FLOORPLAN_DEF", "PLACED_DEF", "ROUTED_DEF"),
                        help="a level with its synthesized netlist and its floorplan, placed and routed DEF")
    parser.add_argument("--units", required=True, help="the level whose synthesized cells are counted by unit")
    parser.add_argument("--plan", nargs=2, metavar=("NAME", "PLAN"), help="floorplan.json with the level's regions")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and of every macro")
    parser.add_argument("--trunk-max", nargs="+", default=[], metavar="NAME=CELLS",
                        help="most clock trunk, balance stage, root and lag cells that a level may hold")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        plan = json.loads(Path(args.plan[1]).read_text()) if args.plan else None
        if plan is not None:
            if len(plan.get("die", [])) != 4:
                raise ValueError("%s has no die" % args.plan[1])
            for key in ("south_spine", "north_band", "fit", "channels", "partitions"):
                if key not in plan.get("regions", {}):
                    raise ValueError("%s has no regions.%s" % (args.plan[1], key))
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1
    if not any(macro["class"] == "CORE" for macro in masters.values()):
        print("FAIL cannot read the inputs: no standard cells in %s" % " ".join(args.lef))
        return 1
    names = [level[0] for level in args.level]
    if args.units not in names or (args.plan and args.plan[0] not in names):
        print("FAIL cannot read the inputs: --units and --plan must name a --level")
        return 1
    trunk_max = {}
    for value in args.trunk_max:
        level, _, count = value.partition("=")
        if level not in names or not count.isdigit():
            print("FAIL cannot read the inputs: --trunk-max takes NAME=CELLS of a --level, not %s" % value)
            return 1
        trunk_max[level] = int(count)

    lines = []
    csv_rows = []
    misses = []
    for name, *paths in args.level:
        try:
            netlist = Netlist(paths[0])
        except (OSError, ValueError) as error:
            misses.append("%s: cannot read the netlist: %s" % (name, error))
            continue
        missing = sorted({i["master"] for i in netlist.instances.values() if i["master"] not in masters})
        if missing:
            misses.append("%s: no LEF macro for %s in %s" % (name, " ".join(missing), paths[0]))
            continue
        units = {}
        if name == args.units:
            found, rows, level_misses, units = count_units(name, netlist, masters)
            lines += found
            csv_rows += rows
            misses += level_misses
        found, rows, level_misses = count_causes(name, paths, netlist, masters,
                                                 plan if args.plan and name == args.plan[0] else None, units,
                                                 trunk_max.get(name))
        lines += found
        csv_rows += rows
        misses += level_misses

    lines += ["FAIL %s" % miss for miss in misses]
    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "cell_counts.txt").write_text("\n".join(lines) + "\n")
    with open(args.out_dir / "cell_counts.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "table", "row", "cells", "area_um2", "buffers", "named"]
                        + [r.replace(" ", "_") for r in REGIONS])
        writer.writerows(csv_rows)
    print("\n".join(lines))
    if misses:
        return 1
    print("PASS cell counts: every cell has a unit and a cause (%s)" % (args.out_dir / "cell_counts.txt"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
