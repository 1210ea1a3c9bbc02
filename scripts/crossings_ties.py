#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib

# Table lines that take the reset off the data held for a level's qualified
# crossings, for the metal-only ECO on a routed DEF. A reset buffer whose
# loads are all held flops, or such buffers, gets a constant input and keeps
# its wires; any other held flop gets a constant on its own reset pin. The
# constants come from spare gates whose inputs are all tied low, so their
# output is 1: the nearest one with room, eight pins at most.

SOURCES = {"sg13g2_inv_1": ("Y", ["A"]), "sg13g2_nand2_1": ("Y", ["A", "B"]),
           "sg13g2_nor2_1": ("Y", ["A", "B"]), "sg13g2_a21oi_1": ("Y", ["A1", "A2", "B1"]),
           "sg13g2_o21ai_1": ("Y", ["A1", "A2", "B1"])}
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO"}
RESET_PIN = "RESET_B"
FANOUT_MAX = 8


class InputError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    nets_start, nets_end = text.find("\nNETS"), text.find("END NETS")
    if not units or min(start, end, nets_start, nets_end) < 0:
        raise InputError("%s: no units, components or nets" % path)
    scale = float(units.group(1))

    cells = {}
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise InputError("%s: component %s has no place" % (path, words[1]))
        cells[words[1].replace("\\", "")] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale)

    pins = {}
    loads = {}
    for entry in text[nets_start:nets_end].split(";")[1:]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        head = re.split(r"\+ (?:ROUTED|USE|SOURCE|FIXED|COVER|SHIELD|NONDEFAULTRULE)", entry)[0]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for member in members:
            pins[member] = net
        loads[net] = [member for member in members if member[1] not in OUTPUTS]
    return cells, pins, loads


def held_sources(config_path):
    try:
        config = tomllib.load(open(config_path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError("%s: %s" % (config_path, error))
    sources = [name for crossing in config.get("crossing", []) if crossing.get("scheme") == "qualified"
               for name in crossing.get("from", [])]
    if not sources:
        raise InputError("%s: no qualified crossing" % config_path)
    return sources


def owned_by(instance, source):
    rest = instance[len(source):]
    return instance.startswith(source) and (rest == "" or rest[0] in "[$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with the level's qualified crossings")
    parser.add_argument("def_file", help="routed DEF of the base")
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--exclude", nargs="*", default=[], help="tables whose spares are taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    taken = set()
    for table in args.exclude:
        try:
            for line in open(table):
                words = line.split("#")[0].split()
                if words and words[0].startswith("spare_"):
                    taken.add(words[0])
        except OSError as error:
            sys.exit("crossings_ties: %s: %s" % (table, error.strerror))

    try:
        sources = held_sources(args.config)
        cells, pins, loads = read_def(args.def_file)
    except InputError as error:
        sys.exit("crossings_ties: %s" % error)

    held = {}
    for source in sources:
        flops = [name for name in cells if owned_by(name, source) and (name, RESET_PIN) in pins]
        if not flops:
            sys.exit("crossings_ties: no flop of %s with a reset pin" % source)
        for name in flops:
            held[name] = source

    # drivers of each net
    drivers = {}
    for (inst, pin), net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = inst

    # A buffer is pure when every load below it is a held flop's reset pin.
    pure = {}

    def is_pure(buffer):
        if buffer in pure:
            return pure[buffer]
        pure[buffer] = False
        net = pins.get((buffer, "X"))
        members = loads.get(net, [])
        result = bool(members) and all(
            (inst in held and pin == RESET_PIN) or (BUFFERS.match(cells[inst][0]) and pin == "A" and is_pure(inst))
            for inst, pin in members)
        pure[buffer] = result
        return result

    consumers = []   # (instance, pin)
    for name in sorted(held):
        net = pins[(name, RESET_PIN)]
        buffer = drivers.get(net)
        if buffer is None or not BUFFERS.match(cells[buffer][0]) or not is_pure(buffer):
            consumers.append((name, RESET_PIN))
            continue
        # the highest pure buffer above the flop takes the constant
        while True:
            above = drivers.get(pins.get((buffer, "A")))
            if above is None or not BUFFERS.match(cells[above][0]) or not is_pure(above):
                break
            buffer = above
        if (buffer, "A") not in consumers:
            consumers.append((buffer, "A"))

    # spare gates with every input tied low
    tied_low = {net for (inst, pin), net in pins.items() if pin == "L_LO" and cells[inst][0] == "sg13g2_tielo"}
    spares = []
    for name, (cell, x, y) in cells.items():
        if not name.startswith("spare_") or cell not in SOURCES or name in taken:
            continue
        output, inputs = SOURCES[cell]
        if (name, output) in pins and loads.get(pins[(name, output)]):
            continue
        if all(pins.get((name, pin)) in tied_low for pin in inputs):
            spares.append(name)
    if not spares:
        sys.exit("crossings_ties: no spare gate with its inputs tied low")

    # nearest source with room, consumers taken far ones first
    served = {name: [] for name in spares}
    centre_x = sum(cells[c[0]][1] for c in consumers) / len(consumers)
    centre_y = sum(cells[c[0]][2] for c in consumers) / len(consumers)
    for consumer in sorted(consumers, key=lambda c: -abs(cells[c[0]][1] - centre_x) - abs(cells[c[0]][2] - centre_y)):
        x, y = cells[consumer[0]][1:]
        used = [s for s in spares if 0 < len(served[s]) < FANOUT_MAX]
        free = [s for s in spares if not served[s]]

        def distance(spare):
            return abs(cells[spare][1] - x) + abs(cells[spare][2] - y)
        best = min(used, key=distance, default=None)
        nearest_free = min(free, key=distance, default=None)
        if best is None or (nearest_free is not None and distance(nearest_free) + 30.0 < distance(best)):
            best = nearest_free
        if best is None:
            sys.exit("crossings_ties: no spare gate left for %s" % consumer[0])
        served[best].append(consumer)

    lines = []
    farthest = 0.0
    for spare in sorted((s for s in spares if served[s]), key=lambda s: (cells[s][1], cells[s][2])):
        net = args.prefix + spare.replace("spare_", "high_")
        output = SOURCES[cells[spare][0]][0]
        lines.append("%-40s %s=%s" % (spare, output, net))
        for inst, pin in served[spare]:
            far = abs(cells[spare][1] - cells[inst][1]) + abs(cells[spare][2] - cells[inst][2])
            farthest = max(farthest, far)
            lines.append("%-40s %s=%s  # %s, %.0f um" % (inst, pin, net,
                                                       held.get(inst, "reset buffer of held flops"), far))
    header = ["# Generated by scripts/crossings_ties.py from %s; do not edit." % args.def_file,
              "# %d held flops, %d reset pins or buffer inputs made constant, from %d spare gates; farthest %.0f um."
              % (len(held), len(consumers), sum(1 for s in spares if served[s]), farthest)]
    open(args.out, "w").write("\n".join(header + lines) + "\n")
    print("crossings_ties: %d held flops, %d pins made constant, %d spares, farthest %.0f um"
          % (len(held), len(consumers), sum(1 for s in spares if served[s]), farthest))


if __name__ == "__main__":
    main()
