#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# Data held for a qualified crossing must have no live reset. Its own
# side's reset could clear it while the qualifier sent with it is still in
# the other side's synchronizer, or at the other side's capture edge.

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
RESET_PINS = ("RESET_B", "SET_B")
CONSTANT = {"1'b1": 1, "1'h1": 1, "1'b0": 0, "1'h0": 0}
TIES = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}


# GATES
# Three-valued: a value is 0, 1 or None (not constant).
def all_of(values):
    return 0 if 0 in values else (1 if all(v == 1 for v in values) else None)


def any_of(values):
    return 1 if 1 in values else (0 if all(v == 0 for v in values) else None)


def invert(value):
    return None if value is None else 1 - value


# kind of cell, output pin, function of the input pins' values
GATES = {
    "buf": ("X", lambda p: p.get("A")),
    "inv": ("Y", lambda p: invert(p.get("A"))),
    "and2": ("X", lambda p: all_of([p.get("A"), p.get("B")])),
    "or2": ("X", lambda p: any_of([p.get("A"), p.get("B")])),
    "nand2": ("Y", lambda p: invert(all_of([p.get("A"), p.get("B")]))),
    "nor2": ("Y", lambda p: invert(any_of([p.get("A"), p.get("B")]))),
    "a21oi": ("Y", lambda p: invert(any_of([all_of([p.get("A1"), p.get("A2")]), p.get("B1")]))),
    "o21ai": ("Y", lambda p: invert(all_of([any_of([p.get("A1"), p.get("A2")]), p.get("B1")]))),
}


class InputError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_module(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise InputError("%s: no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    if end < 0:
        raise InputError("%s: module %s has no end" % (path, module))
    body = text[start.end():end]
    header = body.find(";")
    if header < 0:
        raise InputError("%s: unparsed header of %s" % (path, module))
    body = body[header + 1:]

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(pins_text)}
        instances[name] = (cell, pins)
        if cell in TIES:
            pin, value = TIES[cell]
            if pin in pins:
                drivers[pins[pin]] = ("tie", value)
        kind = re.match(r"sg13g2_(\w+?)_\d+$", cell)
        if kind and kind.group(1) in GATES and GATES[kind.group(1)][0] in pins:
            output, function = GATES[kind.group(1)]
            drivers[pins[output]] = ("gate", function, {pin: net for pin, net in pins.items() if pin != output})
    for target, source in ASSIGN.findall(body):
        drivers[clean(target)] = ("gate", GATES["buf"][1], {"A": clean(source)})
    if not instances:
        raise InputError("%s: module %s has no instances" % (path, module))
    return instances, drivers


def constant_of(net, drivers, depth=0):
    if net in CONSTANT:
        return CONSTANT[net]
    if depth > 8 or net not in drivers:
        return None
    driver = drivers[net]
    if driver[0] == "tie":
        return driver[1]
    _, function, inputs = driver
    return function({pin: constant_of(source, drivers, depth + 1) for pin, source in inputs.items()})


def qualified_sources(config_path):
    try:
        config = tomllib.load(open(config_path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError("%s: %s" % (config_path, error))
    sources = []
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "qualified":
            sources += crossing.get("from", [])
    if not sources:
        raise InputError("%s: no qualified crossing" % config_path)
    return sources


def owned_by(instance, source):
    if not instance.startswith(source):
        return False
    rest = instance[len(source):]
    return rest == "" or rest[0] in "[$" or rest.startswith("_reg")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with the level's crossings")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()

    try:
        sources = qualified_sources(args.config)
        instances, drivers = read_module(args.netlist, args.module)
    except InputError as error:
        print("FAIL input: %s" % error)
        return 1

    failed = 0
    for source in sources:
        flops = sorted(name for name, (cell, pins) in instances.items() if owned_by(name, source) and "CLK" in pins)
        if not flops:
            print("FAIL %s: no flop of this name in %s" % (source, args.module))
            failed += 1
            continue
        live = []
        for name in flops:
            cell, pins = instances[name]
            for pin in RESET_PINS:
                if pin in pins and constant_of(pins[pin], drivers) != 1:
                    live.append("%s %s on %s" % (name, pin, pins[pin] or "nothing"))
        if live:
            print("FAIL %s: %d of %d flops have a live reset, such as %s" % (source, len(live), len(flops), live[0]))
            failed += 1
        else:
            print("pass %s: %d flops, every reset pin held at 1" % (source, len(flops)))
    print("held resets: %d of %d sources failed" % (failed, len(sources)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
