#!/usr/bin/env python3
"""Pin order of a routed level, side by side, from its DEF."""

import argparse
import csv
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"pin_order: {path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not layer or not placed:
            sys.exit(f"pin_order: cannot read the pin {name.group(1)}")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        x = (int(placed.group(1)) + (x1 + x2) / 2) / scale
        y = (int(placed.group(2)) + (y1 + y2) / 2) / scale
        pins.append({"pin": name.group(1).replace("\\", ""), "direction": direction.group(1).lower(),
                     "layer": layer.group(1), "x_um": x, "y_um": y})
    if not pins:
        sys.exit(f"pin_order: {path} has no signal pins")
    return die, pins


def side_of(die, pin):
    x_min, y_min, x_max, y_max = die
    distances = {"north": y_max - pin["y_um"], "south": pin["y_um"] - y_min,
                 "east": x_max - pin["x_um"], "west": pin["x_um"] - x_min}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    for pin in pins:
        pin["side"] = side_of(die, pin)

    # North and south run west to east, east and west run south to north.
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    pins.sort(key=lambda pin: (order[pin["side"]],
                               pin["x_um"] if pin["side"] in ("north", "south") else pin["y_um"]))
    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["side", "index", "pin", "direction", "layer", "x_um", "y_um"])
        index = {}
        for pin in pins:
            index[pin["side"]] = index.get(pin["side"], 0) + 1
            writer.writerow([pin["side"], index[pin["side"]], pin["pin"], pin["direction"], pin["layer"],
                             f"{pin['x_um']:.3f}", f"{pin['y_um']:.3f}"])
    counts = ", ".join(f"{side} {index.get(side, 0)}" for side in order)
    print(f"pin order: {len(pins)} signal pins ({counts}) in {args.output}")


if __name__ == "__main__":
    main()
