#!/usr/bin/env python3
import argparse
import csv
import mmap
import re
import struct
import sys
from collections import Counter
from pathlib import Path

# CORNERS AND MODES
TIMING_CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}  # nom V, nom C
RC_CORNERS = {"rcmax": 1.12, "rctyp": 1.0, "rcmin": 0.88}  # C_UNIT in pF
MODE_CASES = {"func": {"scan_en": "0", "test_mode": "0"}, "shift": {"scan_en": "1", "test_mode": "1"},
              "capture": {"scan_en": "0", "test_mode": "1"}}

PIN_SIDES = {"north", "south", "east", "west"}
PIN_LAYER = re.compile(r"^Metal[1-5]$")
PINS_HEADER = ["side", "index", "pin", "direction", "layer", "x_um", "y_um"]


class Checks:
    def __init__(self):
        self.misses = 0

    def report(self, name, problems, detail):
        for problem in problems:
            print("FAIL %s: %s" % (name, problem))
        if not problems:
            print("PASS %s: %s" % (name, detail))
        self.misses += len(problems)


def listing(names, limit=6):
    names = sorted(names)
    more = " and %d more" % (len(names) - limit) if len(names) > limit else ""
    return " ".join(names[:limit]) + more


def compare(found, design, what):
    """Problems of a view's pin list against the design's pins."""
    problems = []
    unknown = set(found) - set(design)
    missing = set(design) - set(found)
    if unknown:
        problems.append("%s %s, which the design does not have" % (what, listing(unknown)))
    if missing:
        problems.append("leaves out the design pins %s" % listing(missing))
    return problems


def read_text(path):
    text = Path(path).read_text()
    if not text.strip():
        raise ValueError("%s is empty" % path)
    return text


def bits(name, low=None, high=None):
    match = re.match(r"^(.*)\[(\d+)(?::(\d+))?\]$", name)
    if match:
        name, low, high = match.group(1), int(match.group(2)), int(match.group(3) or match.group(2))
    if low is None:
        return [name]
    return ["%s[%d]" % (name, index) for index in range(min(low, high), max(low, high) + 1)]


# NETLIST
# Escaped identifiers are kept whole and without their backslash, the way
# the constraints name them.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
DIRECTIONS = {"input", "output", "inout"}


def declare(tokens, ports):
    direction, span = None, None
    index = 0
    while index < len(tokens):
        text, kind = tokens[index]
        if kind == "word" and text in DIRECTIONS:
            direction, span = text, None
        elif text == "[" and kind == "mark":
            words = [token[0] for token in tokens[index + 1:index + 5]]
            if len(words) < 4 or words[1] != ":" or words[3] != "]" or not (words[0] + words[2]).isdigit():
                raise ValueError("the range [%s is not two numbers" % " ".join(words))
            span = (int(words[0]), int(words[2]))
            index += 4
        elif kind in ("word", "name") and direction and text not in ("wire", "reg", "logic", "signed"):
            for bit in bits(text, *(span or (None, None))):
                ports[bit] = direction
        index += 1


def read_netlist(path, design):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports, instances = {}, {}
    statement, inside, found = [], False, False
    for escaped, word, number, mark in TOKEN.findall(text):
        if word == "endmodule":
            if inside:
                break
            statement = []
            continue
        if mark != ";":
            statement.append((escaped or word or number or mark, "name" if escaped else "word" if word
                              else "num" if number else "mark"))
            continue
        head = statement[0][0] if statement and statement[0][1] == "word" else None
        if head == "module":
            inside = len(statement) > 1 and statement[1][0] == design
            found = found or inside
            if inside:
                declare(statement[2:], ports)
        elif inside and head in DIRECTIONS:
            declare(statement, ports)
        elif inside and head not in ("wire", "reg", "assign", "supply0", "supply1", "tri") and len(statement) > 2:
            position = 1
            if statement[1][0] == "#":
                depth, position = 0, 2
                while position < len(statement):
                    depth += {"(": 1, ")": -1}.get(statement[position][0], 0)
                    position += 1
                    if depth == 0:
                        break
            name = statement[position][0]
            pins = {statement[index + 1][0] for index in range(position, len(statement) - 2)
                    if statement[index] == (".", "mark") and statement[index + 2][0] == "("}
            instances[name] = (statement[0][0], pins)
        statement = []
    if not found:
        raise ValueError("%s has no module %s" % (path, design))
    if not ports:
        raise ValueError("module %s in %s declares no inputs or outputs" % (design, path))
    return ports, instances


# LIBERTY
LIBERTY = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*"?([^";\n]*?)"?\s*;')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    stack, cells, types, buses, pins, clocks, library = [], [], {}, {}, set(), set(), {}
    for group, name, close, attribute, value in LIBERTY.findall(text):
        if close:
            if not stack:
                raise ValueError("%s: unbalanced braces" % path)
            stack.pop()
            continue
        parent, owner = stack[-1] if stack else (None, None, []), stack[-2] if len(stack) > 1 else (None, None, [])
        if group:
            names = []
            if group == "library" and not parent[0]:
                library["name"] = name
            elif group == "cell" and parent[0] == "library":
                cells.append(name)
            elif group == "type":
                types[name] = {}
            elif group == "bus" and parent[0] == "cell":
                buses[name] = {"type": None, "pins": [], "clock": False}
            elif group == "pin" and parent[0] in ("cell", "bus"):
                names = bits("%s[%s]" % (parent[1], name) if parent[0] == "bus" and name.isdigit() else name)
                pins.update(names)
                if parent[0] == "bus":
                    buses[parent[1]]["pins"] += names
            stack.append((group, name, names))
        elif parent[0] == "library" and attribute in ("nom_voltage", "nom_temperature"):
            library[attribute] = float(value)
        elif parent[0] == "type" and attribute in ("bit_from", "bit_to"):
            types[parent[1]][attribute] = int(value)
        elif parent[0] == "bus" and owner[0] == "cell" and attribute == "bus_type":
            buses[parent[1]]["type"] = value
        elif attribute == "clock" and value == "true" and parent[0] == "pin":
            clocks.update(parent[2])
        elif attribute == "clock" and value == "true" and parent[0] == "bus" and owner[0] == "cell":
            buses[parent[1]]["clock"] = True
    if stack or "name" not in library:
        raise ValueError("%s: no library group, or its braces do not close" % path)

    # A bus without pin groups has every bit of its type
    for name, bus in buses.items():
        if not bus["pins"]:
            span = types.get(bus["type"], {})
            if "bit_from" not in span or "bit_to" not in span:
                raise ValueError("%s: bus %s has no pins and no type with bit_from and bit_to" % (path, name))
            bus["pins"] = bits(name, span["bit_from"], span["bit_to"])
            pins.update(bus["pins"])
        if bus["clock"]:
            clocks.update(bus["pins"])
    return library, cells, pins, clocks


def check_liberty(path, design, corner, ports, clocks):
    library, cells, pins, marked = read_liberty(path)
    problems = []
    if library["name"] != "%s_%s" % (design, corner):
        problems.append("library %s, not %s_%s" % (library["name"], design, corner))
    if cells != [design]:
        problems.append("cells %s, not the one cell %s" % (listing(cells) or "none", design))
    problems += compare(pins, ports, "names the pins")
    if marked - set(clocks):
        problems.append("marks %s as clock, not one of --clocks" % listing(marked - set(clocks)))
    lacking = {clock for clock in clocks if clock in ports} - marked
    if lacking:
        problems.append("does not mark the clock pins %s as clock" % listing(lacking))
    voltage, temperature = TIMING_CORNERS[corner]
    found = (library.get("nom_voltage"), library.get("nom_temperature"))
    if None in found or abs(found[0] - voltage) > 1e-3 or abs(found[1] - temperature) > 1e-3:
        problems.append("nom_voltage %s and nom_temperature %s, the %s corner is %.2f V %g C"
                        % (found[0], found[1], corner, voltage, temperature))
    detail = "library %s, cell %s, %d pins, clocks %s, %.2f V %g C" % (
        library["name"], design, len(pins), listing(marked), voltage, temperature)
    return problems, detail


# CONSTRAINTS
GET = re.compile(r"\[\s*get_(\w+)\s+((?:\{[^}]*\}|[^\]{])*)\]")
CASE_VALUES = {"0": "0", "zero": "0", "1": "1", "one": "1"}


# The clock-pin window of the test modes, on top of the 50 ps of hold
# uncertainty, by corner
WINDOW_HOLD = {"slow": 0.35, "typ": 0.25, "fast": 0.20}
# In func the window holds between the one synchronous pair
FUNC_WINDOW_PAIR = ("clk_core", "clk_link")
INTER_CLOCK = re.compile(r"-(?:rise_|fall_)?from \[get_clocks \{?(\S+?)\}?\].*?-(?:rise_|fall_)?to \[get_clocks \{?(\S+?)\}?\]")


def read_sdc(path):
    created, cases = [], {}
    inter_clock = []
    objects = {"ports": set(), "clocks": set(), "cells": set(), "pins": set()}
    for command in read_text(path).replace("\\\n", " ").splitlines():
        words = command.split()
        if not words or words[0].startswith("#"):
            continue
        found = {kind: set() for kind in objects}
        for kind, argument in GET.findall(command):
            argument = argument.strip()
            names = argument[1:-1].split() if argument.startswith("{") and argument.endswith("}") else argument.split()
            if kind not in objects or not names or any(name.startswith("-") or set(name) & set("*?{}")
                                                      for name in names):
                raise ValueError("[get_%s %s] is not a plain list of names" % (kind, argument))
            found[kind].update(names)
            objects[kind].update(names)
        if words[0] in ("create_clock", "create_generated_clock"):
            if "-name" in words:
                created.append(words[words.index("-name") + 1].strip("{}"))
            elif len(found["ports"]) == 1:
                created.extend(found["ports"])
            else:
                raise ValueError("the clock of '%s' has no name" % command.strip())
        elif words[0] == "set_clock_uncertainty" and "-hold" in words and INTER_CLOCK.search(command):
            launch, capture = INTER_CLOCK.search(command).groups()
            value = words[words.index("-hold") + 1]
            inter_clock.append((launch, capture, float(value)))
        elif words[0] == "set_case_analysis":
            if len(words) < 2 or words[1] not in CASE_VALUES or not found["ports"]:
                raise ValueError("'%s' has no value 0 or 1 and no port" % command.strip())
            for port in found["ports"]:
                cases[port] = CASE_VALUES[words[1]]
    objects["inter_clock"] = inter_clock
    return created, cases, objects


def check_sdc(path, mode, modes, clocks, ports, instances):
    if not path.exists():
        return ["mode %s has no file %s" % (mode, path.name)], ""
    created, cases, objects = read_sdc(path)
    problems = []
    if mode not in modes:
        problems.append("mode %s is not one of --modes %s" % (mode, " ".join(modes)))
    if set(created) - set(clocks):
        problems.append("creates the clocks %s, not in --clocks" % listing(set(created) - set(clocks)))
    if set(clocks) - set(created):
        problems.append("creates no clock %s" % listing(set(clocks) - set(created)))
    base, _, corner = mode.partition("_")
    inter_clock = objects.pop("inter_clock")
    if corner:
        # each corner's file carries that corner's window between every two
        # clocks, and in func between the synchronous pair only
        if corner not in WINDOW_HOLD:
            problems.append("mode %s names no corner of %s" % (mode, " ".join(WINDOW_HOLD)))
        else:
            wanted = WINDOW_HOLD[corner]
            pairs = {(launch, capture) for launch, capture, _ in inter_clock}
            windowed = set(created) if base != "func" else set(created) & set(FUNC_WINDOW_PAIR)
            if base == "func" and len(windowed) < 2:
                windowed = set()
            missing = {(a, b) for a in windowed for b in windowed if a != b} - pairs
            extra = {(a, b) for a, b in pairs if a not in windowed or b not in windowed}
            if extra:
                problems.append("hold window from %s, which mode %s has not" % (
                    ", ".join("%s to %s" % pair for pair in sorted(extra)), base))
            if missing:
                problems.append("no hold window from %s" % ", ".join("%s to %s" % pair for pair in sorted(missing)))
            for launch, capture, value in inter_clock:
                if abs(value - wanted) > 0.0005:
                    problems.append("hold uncertainty %.4f from %s to %s, the window at %s wants %.4f"
                                    % (value, launch, capture, corner, wanted))
    if mode in modes:
        wanted = MODE_CASES.get(base if corner else mode)
        if wanted is None:
            problems.append("no case analysis is known for the mode %s" % mode)
        for port, value in (wanted or {}).items():
            if cases.get(port) != value:
                problems.append("case analysis on %s is %s, the mode %s wants %s"
                                % (port, cases.get(port, "missing"), mode, value))
    if objects["ports"] - set(ports):
        problems.append("get_ports names %s, which the design does not have" % listing(objects["ports"] - set(ports)))
    if objects["clocks"] - set(clocks):
        problems.append("get_clocks names %s, not in --clocks" % listing(objects["clocks"] - set(clocks)))
    if objects["cells"] - set(instances):
        problems.append("get_cells names %s, which the netlist does not hold"
                        % listing(objects["cells"] - set(instances)))
    bad_pins = set()
    for pin in objects["pins"]:
        instance, _, name = pin.rpartition("/")
        if instance not in instances or name not in instances[instance][1]:
            bad_pins.add(pin)
    if bad_pins:
        problems.append("get_pins names %s, whose instance in the netlist does not hold it" % listing(bad_pins))
    detail = "clocks %s, %s, names %d ports, %d clocks, %d cells and %d pins" % (
        " ".join(created), " ".join("%s %s" % item for item in sorted(cases.items())),
        len(objects["ports"]), len(objects["clocks"]), len(objects["cells"]), len(objects["pins"]))
    return problems, detail


# PARASITICS
# Only the header, the name map and the ports are read, which stops at the
# first net of a file that can run to 100 MB.
def read_spef(path):
    header, names, ports, section = {}, {}, [], None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "names" and re.match(r"^\*\d+$", key):
                names[key] = words[1]
            elif section == "ports" and (not key.startswith("*") or key[1:].isdigit()):
                if key.startswith("*") and key not in names:
                    raise ValueError("%s: port %s is not in the name map" % (path, key))
                ports.append(names.get(key, key).replace("\\", ""))
            elif key in ("*D_NET", "*R_NET", "*D_PNET", "*R_PNET"):
                break
            else:
                section = {"*NAME_MAP": "names", "*PORTS": "ports"}.get(key)
                if section == "ports":
                    header["ports"] = True
                if key in ("*DESIGN", "*C_UNIT"):
                    header[key] = words[1:]
    if "*DESIGN" not in header or "*C_UNIT" not in header or "ports" not in header:
        raise ValueError("%s has no *DESIGN, *C_UNIT or *PORTS before its nets" % path)
    unit = header["*C_UNIT"]
    scale = {"PF": 1.0, "FF": 1e-3}.get(unit[1].upper() if len(unit) > 1 else "")
    if scale is None:
        raise ValueError("%s: *C_UNIT %s is not in PF or FF" % (path, " ".join(unit)))
    return " ".join(header["*DESIGN"]).strip('"'), float(unit[0]) * scale, " ".join(unit), ports


def check_spef(path, design, corner, ports):
    name, capacitance, unit, found = read_spef(path)
    problems = []
    if name != design:
        problems.append("*DESIGN %s, not %s" % (name, design))
    if abs(capacitance - RC_CORNERS[corner]) > 1e-6:
        problems.append("C_UNIT %s, the %s corner is %g PF" % (unit, corner, RC_CORNERS[corner]))
    problems += compare(found, ports, "names the ports")
    return problems, "*DESIGN %s, C_UNIT %s, %d ports" % (name, unit, len(found))


# ABSTRACT
def read_lef(path, design):
    macros, pins, pin, macro = [], {}, None, None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            macros.append(macro)
        elif macro != design:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            pins[pin.replace("\\", "")] = {"use": "SIGNAL", "layers": set()}
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == design:
                macro = None
        elif pin and words[0] == "USE" and len(words) > 1:
            pins[pin.replace("\\", "")]["use"] = words[1]
        elif pin and words[0] == "LAYER" and len(words) > 1:
            pins[pin.replace("\\", "")]["layers"].add(words[1])
    return macros, pins


def check_lef(path, design, ports):
    macros, pins = read_lef(path, design)
    if design not in macros:
        return ["no MACRO %s (found %s)" % (design, listing(macros) or "none")], ""
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    problems = compare(signals, ports, "has the signal pins")
    supplies = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(name, {}).get("use") != use:
            problems.append("no %s pin with USE %s" % (name, use))
        else:
            supplies.append("%s on %s" % (name, " and ".join(sorted(pins[name]["layers"])) or "no layer"))
    return problems, "MACRO %s, %d signal pins, %s" % (design, len(signals), ", ".join(supplies))


# PIN ORDER
def check_pins(path, ports):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != PINS_HEADER:
        return ["header is not %s" % ",".join(PINS_HEADER)], ""
    problems, seen, sides, layers = [], {}, {}, set()
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != len(PINS_HEADER):
                raise ValueError
            side, index, pin, direction, layer, x, y = row
            int(index), float(x), float(y)
        except ValueError:
            problems.append("cannot read line %d" % number)
            continue
        if side not in PIN_SIDES:
            problems.append("line %d: %s is on the side %s" % (number, pin, side))
        if not PIN_LAYER.match(layer):
            problems.append("line %d: %s is on the layer %s, not Metal1 to Metal5" % (number, pin, layer))
        if pin in ports and direction != ports[pin]:
            problems.append("line %d: %s is %s, the netlist has it %s" % (number, pin, direction, ports[pin]))
        seen[pin] = seen.get(pin, 0) + 1
        sides[side] = sides.get(side, 0) + 1
        layers.add(layer)
    twice = [pin for pin, count in seen.items() if count > 1]
    if twice:
        problems.append("lists %s more than once" % listing(twice))
    problems += compare(seen, ports, "lists the pins")
    detail = "%d pins once each (%s) on %s" % (
        len(seen), ", ".join("%s %d" % item for item in sorted(sides.items())), " ".join(sorted(layers)))
    return problems, detail


# GDS
# The structure is found by its STRNAME record right after a BGNSTR record,
# without walking every record, because the top's GDS runs to 100 MB. Only
# the records of that structure are walked, to count its placements.
HEADER = b"\x00\x06\x00\x02"
BGNSTR = b"\x00\x1c\x05\x02"
ENDLIB = b"\x00\x04\x04\x00"
ENDSTR, SREF, AREF, ENDEL, SNAME, COLROW = 0x0700, 0x0A00, 0x0B00, 0x1100, 0x1206, 0x1302


def placements(data, position):
    """Instances by cell in the structure whose elements start at position."""
    placed, element, cell, copies = Counter(), None, None, 1
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError("a record of %d bytes at byte %d" % (length, position))
        if kind == ENDSTR:
            return placed
        if kind in (SREF, AREF):
            element, cell, copies = kind, None, 1
        elif kind == SNAME and element:
            cell = data[position + 4:position + length].rstrip(b"\x00").decode("ascii", "replace")
        elif kind == COLROW and element == AREF:
            columns, rows = struct.unpack_from(">hh", data, position + 4)
            copies = columns * rows
        elif kind == ENDEL and element:
            if cell is None:
                raise ValueError("a reference without SNAME before byte %d" % position)
            placed[cell] += copies
            element = None
        position += length
    raise ValueError("no ENDSTR record before the end of the file")


def check_gds(path, design, placed):
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != HEADER:
            return ["does not start with a GDSII HEADER record"], ""
        problems = []
        if not (data[-2048:].rstrip(b"\x00") + b"\x00").endswith(ENDLIB):
            problems.append("does not end with an ENDLIB record, so it is cut off")
        name = design.encode()
        name += b"\x00" * (len(name) % 2)
        record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
        position = data.find(record, 28)
        while position >= 0 and data[position - 28:position - 24] != BGNSTR:
            position = data.find(record, position + 1)
        if position < 0:
            problems.append("holds no structure %s" % design)
            return problems, ""
        try:
            placed.update(cells=placements(data, position + len(record)))
        except ValueError as error:
            problems.append("cannot count the placements of %s: %s" % (design, error))
            return problems, ""
        return problems, "HEADER record, structure %s with %d placements, ENDLIB, %.1f MB" % (
            design, sum(placed["cells"].values()), len(data) / 1e6)


# LVS NETLIST
# The GDS merge writes every via of the routing as a structure of its own
# (VIA_Via1_YY and the like) placed in the top. Those hold no devices and no
# netlist has them, so they are left out of the comparison.
SUPPLIES = ("VDD", "VSS")
VIA_PREFIX = "VIA_"
ANTENNA = "sg13g2_antennanp"


def without_devices(counts, cells):
    return ["holds %d %s, a cell without devices" % (counts[cell], cell) for cell in sorted(cells) if counts[cell]]


def check_lvs(path, design, ports, placed, empty):
    found, instances = read_netlist(path, design)
    problems = compare([pin for pin in found if pin not in SUPPLIES], ports, "has the pins")
    lacking = [name for name in SUPPLIES if name not in found]
    if lacking:
        problems.append("has no supply port %s" % " ".join(lacking))
    counts = Counter(cell for cell, _ in instances.values())
    problems += without_devices(counts, empty)
    if placed is None:
        return problems + ["no cell is compared, because the GDS placements could not be counted"], ""
    compared, skipped, vias = 0, 0, 0
    for cell in sorted(set(placed) | set(counts)):
        if cell in empty:
            skipped += placed[cell]
        elif cell.startswith(VIA_PREFIX) and not counts[cell]:
            vias += placed[cell]
        elif placed[cell] != counts[cell]:
            problems.append("%s: the GDS places %d in %s, the netlist holds %d" % (cell, placed[cell], design,
                                                                                 counts[cell]))
        else:
            compared += 1
    detail = ("module %s, %d pins and %s, %d instances of %d cells as placed in the GDS (%d %s), "
              "%d placements of cells without devices and %d of vias not compared" % (
                  design, len(found) - len(SUPPLIES), " ".join(SUPPLIES), sum(counts.values()), compared,
                  counts[ANTENNA], ANTENNA, skipped, vias))
    return problems, detail


# VIEWS
def expected_views(design, modes):
    return ([design + suffix for suffix in (".gds", ".lef", ".v", "_lvs.v", "_pins.csv")]
            + ["%s_%s.lib" % (design, corner) for corner in TIMING_CORNERS]
            + ["%s_%s.spef" % (design, corner) for corner in RC_CORNERS]
            + ["%s_%s.sdc" % (design, mode) for mode in modes])


def run(checks, name, function, *arguments):
    try:
        problems, detail = function(*arguments)
    except (OSError, ValueError, IndexError) as error:
        problems, detail = ["cannot read: %s" % error], ""
    checks.report(name, problems, detail)


def main():
    parser = argparse.ArgumentParser(description="The hand-off views of one level")
    parser.add_argument("folder", type=Path, help="build/handoff/LEVEL")
    parser.add_argument("--design", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--no-device-cells", nargs="*", default=[], metavar="CELL",
                        help="cells whose subcircuit holds no device, which neither netlist may have")
    args = parser.parse_args()
    design, folder = args.design, args.folder

    checks = Checks()
    print("views of %s in %s" % (design, folder))
    expected = expected_views(design, args.modes)
    present = sorted(path.name for path in folder.iterdir()) if folder.is_dir() else []
    if not folder.is_dir():
        checks.report("views", ["%s is not a folder" % folder], "")
    for name in expected:
        if name not in present:
            checks.report("view %s" % name, ["missing"], "")
        elif (folder / name).stat().st_size == 0:
            checks.report("view %s" % name, ["empty"], "")
    for name in present:
        if name not in expected:
            checks.report("view %s" % name, ["not expected"], "")
    if checks.misses == 0:
        checks.report("views", [], "%d files as expected, none empty, nothing else" % len(expected))

    try:
        ports, instances = read_netlist(folder / (design + ".v"), design)
    except (OSError, ValueError, IndexError) as error:
        checks.report("netlist", ["cannot read the design's pins: %s" % error], "")
        print("%d misses" % checks.misses)
        return 1
    supplies = [name for name in SUPPLIES if name in ports]
    problems = ["has the supply ports %s, which only the LVS netlist may have" % " ".join(supplies)] if supplies else []
    for name in supplies:
        del ports[name]
    problems += without_devices(Counter(cell for cell, _ in instances.values()), args.no_device_cells)
    directions = list(ports.values())
    checks.report("netlist", problems, "module %s, %d pins (%d inputs, %d outputs), %d instances" % (
        design, len(ports), directions.count("input"), directions.count("output"), len(instances)))

    for corner in TIMING_CORNERS:
        run(checks, "liberty %s" % corner, check_liberty, folder / ("%s_%s.lib" % (design, corner)),
            design, corner, ports, args.clocks)

    named = [re.match(r"^%s_(\w+)\.sdc$" % re.escape(design), name) for name in present]
    modes = list(args.modes) + sorted({match.group(1) for match in named if match} - set(args.modes))
    for mode in modes:
        run(checks, "sdc %s" % mode, check_sdc, folder / ("%s_%s.sdc" % (design, mode)), mode, args.modes,
            args.clocks, ports, instances)

    for corner in RC_CORNERS:
        run(checks, "spef %s" % corner, check_spef, folder / ("%s_%s.spef" % (design, corner)), design, corner, ports)
    run(checks, "lef", check_lef, folder / (design + ".lef"), design, ports)
    run(checks, "pins", check_pins, folder / (design + "_pins.csv"), ports)
    placed = {}
    run(checks, "gds", check_gds, folder / (design + ".gds"), design, placed)
    run(checks, "lvs", check_lvs, folder / (design + "_lvs.v"), design, ports, placed.get("cells"),
        set(args.no_device_cells))

    print("%d misses" % checks.misses)
    return 1 if checks.misses else 0


if __name__ == "__main__":
    sys.exit(main())
