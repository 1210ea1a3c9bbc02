#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# SPARE CELLS
KINDS = ["flop", "mux", "nand", "nor", "inv", "xor", "aoi", "oai", "buf", "delay", "tiehi", "tielo"]
SPARE_NAME = re.compile(r"^spare_(\w+?)_(%s)_(\d+)$" % "|".join(KINDS))
PINS = {
    "sg13g2_sdfrbpq_1": (("D", "SCD", "SCE", "CLK", "RESET_B"), "Q"),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X"),
    "sg13g2_nand2_1": (("A", "B"), "Y"),
    "sg13g2_nor2_1": (("A", "B"), "Y"),
    "sg13g2_inv_1": (("A",), "Y"),
    "sg13g2_xor2_1": (("A", "B"), "X"),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y"),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), "Y"),
    "sg13g2_buf_4": (("A",), "X"),
    "sg13g2_dlygate4sd3_1": (("A",), "X"),
    "sg13g2_tiehi": ((), "L_HI"),
    "sg13g2_tielo": ((), "L_LO"),
}
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
# A spare flop keeps its clock, scan and reset pins on their base nets when
# a fix takes it; of its inputs only D shows that it is used.
FLOP_KEPT_PINS = {"CLK", "SCE", "SCD", "RESET_B"}
SCAN_PIN = "SCD"
TIE_PINS_MAX = 8
LISTED_MAX = 20

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}


class InputError(Exception):
    pass


# DEF READER
# Only the nets that touch a spare or a tie output are kept: the top's
# nets hold over a million pins and no other net is looked at.
def component_entry(words, where):
    if len(words) < 4 or words[0] != "-" or words[2].startswith("+") or words[-1] != ";":
        raise InputError("%s: unparsed component" % where)
    place = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) - 1:
            raise InputError("%s: unparsed component %s" % (where, words[1]))
        key = words[index + 1]
        if key in PLACEMENTS:
            field = words[index + 2:index + 7]
            if len(field) < 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTS:
                raise InputError("%s: unparsed placement of %s" % (where, words[1]))
            try:
                place = (int(field[1]), int(field[2]), field[4])
            except ValueError:
                raise InputError("%s: unparsed placement of %s" % (where, words[1]))
            index += 7
        else:
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
    return words[1], words[2], place


def net_entry(words, where):
    if len(words) < 2 or words[0] != "-" or words[1] in ("(", "+", ";"):
        raise InputError("%s: unparsed net" % where)
    pins = []
    index = 2
    while index < len(words):
        if words[index] == "MUSTJOIN":
            index += 1
            continue
        if words[index] != "(":
            raise InputError("%s: unparsed connection of net %s" % (where, words[1]))
        try:
            close = words.index(")", index)
        except ValueError:
            raise InputError("%s: unclosed connection of net %s" % (where, words[1]))
        inner = words[index + 1:close]
        if len(inner) < 2 or inner[2:] not in ([], ["+", "SYNTHESIZED"]):
            raise InputError("%s: unparsed connection of net %s" % (where, words[1]))
        pins.append((inner[0], inner[1]))
        index = close + 1
    return words[1], pins


def option_start(words):
    depth = 0
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth == 0 and word in ("+", ";"):
            return index
    return None


def read_def(path):
    if not Path(path).is_file():
        raise InputError("%s: no such file" % path)
    scale = None
    declared = {}
    components = {}
    nets = {}
    net_count = 0
    section = None
    words = []
    first = 0
    routing = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                head = line.split()
                if head[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(head) >= 4:
                    scale = int(head[3])
                elif head[:1] in (["COMPONENTS"], ["NETS"]):
                    if len(head) != 3 or head[2] != ";" or not head[1].isdigit():
                        raise InputError("%s:%d: unparsed section head" % (path, number))
                    if head[0] in declared:
                        raise InputError("%s:%d: a second %s section" % (path, number, head[0]))
                    section = head[0]
                    declared[section] = int(head[1])
                continue
            if routing:
                if ";" in line:
                    routing = False
                continue
            line_words = line.split()
            if not line_words or line_words[0].startswith("#"):
                continue
            if not words:
                if line_words == ["END", section]:
                    section = None
                    continue
                if line_words[0] != "-":
                    raise InputError("%s:%d: unparsed line in %s: %s" % (path, number, section, line.strip()[:80]))
                first = number
            words.extend(line_words)
            where = "%s:%d" % (path, first)
            if section == "COMPONENTS":
                if ";" not in line_words:
                    continue
                if words[-1] != ";" or words.count(";") > 1:
                    raise InputError("%s: unparsed component" % where)
                name, master, place = component_entry(words, where)
                if name in components:
                    raise InputError("%s: component %s given twice" % (where, name))
                components[name] = (master, place)
                words = []
                continue
            cut = option_start(words)
            if cut is None:
                continue
            name, pins = net_entry(words[:cut], where)
            net_count += 1
            if any(SPARE_NAME.match(c) or TIE_OUTPUTS.get(components.get(c, ("",))[0]) == pin for c, pin in pins):
                if name in nets:
                    raise InputError("%s: net %s given twice" % (where, name))
                nets[name] = pins
            routing = ";" not in words[cut:]
            words = []
    if section is not None or words:
        raise InputError("%s: ends inside %s" % (path, section or "a statement"))
    if scale is None:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    for part in ("COMPONENTS", "NETS"):
        if part not in declared:
            raise InputError("%s: no %s section" % (path, part))
    if len(components) != declared["COMPONENTS"]:
        raise InputError("%s: COMPONENTS declares %d, read %d" % (path, declared["COMPONENTS"], len(components)))
    if net_count != declared["NETS"]:
        raise InputError("%s: NETS declares %d, read %d" % (path, declared["NETS"], net_count))
    pin_nets = {}
    for name, pins in nets.items():
        for pin in pins:
            pin_nets[pin] = name
    return {"path": str(path), "scale": scale, "components": components, "nets": nets, "pin_nets": pin_nets}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError("%s: no such LEF" % path)
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4 and words[2] == "BY":
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError("%s: unparsed SIZE of %s" % (path, macro))
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


# SPARES
def find_spares(design):
    spares = {}
    for name, (master, _) in design["components"].items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        if master not in PINS:
            raise InputError("%s: spare %s is %s, not a spare cell" % (design["path"], name, master))
        spares[name] = {"name": name, "cluster": match.group(1), "kind": match.group(2),
                        "index": int(match.group(3)), "master": master}
    if not spares:
        raise InputError("%s: no spare cells" % design["path"])
    return spares


def tie_nets(design):
    ties = {}
    for name, pins in design["nets"].items():
        for component, pin in pins:
            master = design["components"].get(component, (None, None))[0]
            if TIE_OUTPUTS.get(master) == pin:
                ties[name] = (component, master)
    return ties


def output_loads(spare, base, eco):
    """The output's loads that the base did not give it: a gain means the spare is used."""
    # Scan chain SCD pins are no use, and a tie that holds another spare's
    # input is not used either.
    output = PINS[spare["master"]][1]
    own = (spare["name"], output)
    net = eco["pin_nets"].get(own)
    if net is None:
        return None, []
    loads = [p for p in eco["nets"][net] if p != own and p[1] != SCAN_PIN]
    if spare["kind"] in ("flop", "tiehi", "tielo"):
        base_net = base["pin_nets"].get(own)
        before = set(base["nets"][base_net]) if base_net else set()
        loads = [p for p in loads if p not in before]
    if spare["kind"] in ("tiehi", "tielo"):
        loads = [p for p in loads if not SPARE_NAME.match(p[0])]
    return net, loads


def classify(spares, base, eco):
    ties = tie_nets(eco)
    for spare in spares.values():
        inputs = PINS[spare["master"]][0]
        spare["inputs"] = {pin: eco["pin_nets"].get((spare["name"], pin)) for pin in inputs}
        spare["logic"] = [pin for pin in inputs if pin not in FLOP_KEPT_PINS
                          and spare["inputs"][pin] is not None and spare["inputs"][pin] not in ties]
        spare["output"], spare["loads"] = output_loads(spare, base, eco)
        spare["used"] = bool(spare["logic"] or spare["loads"])
    return ties


# DISTANCES
def centre(design, sizes, name):
    master, place = design["components"][name]
    if place is None:
        raise InputError("%s: %s is not placed" % (design["path"], name))
    if master not in sizes:
        raise InputError("cell %s of %s is in no LEF given" % (master, name))
    width, height = sizes[master]
    if place[2] in TURNED:
        width, height = height, width
    scale = design["scale"]
    return place[0] / scale + width / 2, place[1] / scale + height / 2


def served_distances(spare, spares, eco, sizes):
    """Non-spare cell pins and used spares on the spare's logic inputs and new loads."""
    served = []
    for pin in spare["logic"]:
        served += [p for p in eco["nets"][spare["inputs"][pin]] if p != (spare["name"], pin)]
    served += spare["loads"]
    x, y = centre(eco, sizes, spare["name"])
    cells = []
    partners = {}
    for component, pin in served:
        if component == "PIN" or component == spare["name"]:
            continue
        other = spares.get(component)
        if other is not None and not other["used"]:
            continue
        cx, cy = centre(eco, sizes, component)
        distance = abs(cx - x) + abs(cy - y)
        if other is not None:
            partners[component] = distance
        else:
            cells.append((distance, component, pin))
    cells.sort()
    spare["far"] = cells[-1] if cells else None
    spare["near"] = cells[0] if cells else None
    spare["partners"] = sorted(partners.items())


# REPORT
def table(rows, right=()):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(v).rjust(w) if i in right else str(v).ljust(w) for i, (v, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def where(design, name):
    master, place = design["components"][name]
    if place is None:
        return "%s unplaced" % master
    return "%s at (%.3f, %.3f) %s" % (master, place[0] / design["scale"], place[1] / design["scale"], place[2])


def compare_components(base, eco):
    fails = []
    added = sorted(set(eco["components"]) - set(base["components"]))
    missing = sorted(set(base["components"]) - set(eco["components"]))
    changed = []
    for name in sorted(set(base["components"]) & set(eco["components"])):
        (master, place), (eco_master, eco_place) = base["components"][name], eco["components"][name]
        if master != eco_master:
            changed.append(name)
        elif (place is None) != (eco_place is None):
            changed.append(name)
        elif place is not None and (place[0] * eco["scale"] != eco_place[0] * base["scale"]
                                    or place[1] * eco["scale"] != eco_place[1] * base["scale"]
                                    or place[2] != eco_place[2]):
            changed.append(name)
    for label, names, text in (("component added", added, lambda n: where(eco, n)),
                               ("component missing", missing, lambda n: where(base, n)),
                               ("component changed", changed,
                                lambda n: "%s, in the base %s" % (where(eco, n), where(base, n)))):
        for name in names[:LISTED_MAX]:
            fails.append("%s: %s %s" % (label, name, text(name)))
        if len(names) > LISTED_MAX:
            fails.append("%s: %d more" % (label, len(names) - LISTED_MAX))
    return fails, len(added) + len(missing) + len(changed)


def net_text(net, ties):
    if net is None:
        return "open"
    if net in ties:
        return "tie%s" % ("1" if ties[net][1] == "sg13g2_tiehi" else "0")
    return net


def report(args, base, eco, spares, ties, sizes):
    lines = ["SPARE USE %s" % args.level, "base %s" % base["path"], "eco  %s" % eco["path"], ""]
    fails = []
    passes = []

    used = [s for s in spares.values() if s["used"]]
    for spare in used:
        served_distances(spare, spares, eco, sizes)
    clusters = sorted({s["cluster"] for s in spares.values()}, key=lambda c: (len(c), c))
    touched = sorted({s["cluster"] for s in used}, key=lambda c: (len(c), c))
    farthest = max((s for s in used if s["far"]), key=lambda s: s["far"][0], default=None)

    # SUMMARY
    lines.append("%d clusters, %d spares, %d used, %d left" % (len(clusters), len(spares), len(used),
                                                              len(spares) - len(used)))
    lines.append("clusters touched: %s" % (" ".join(touched) if touched else "none"))
    lines.append("largest distance to served logic: %s" % (
        "%.2f um, %s to %s %s" % (farthest["far"][0], farthest["name"], farthest["far"][1], farthest["far"][2])
        if farthest else "none"))
    lines.append("")

    # BY KIND
    rows = [("kind", "cell", "spares", "used", "left")]
    for kind in KINDS:
        members = [s for s in spares.values() if s["kind"] == kind]
        masters = sorted({s["master"] for s in members})
        count = sum(s["used"] for s in members)
        rows.append((kind, " ".join(masters) or "-", len(members), count, len(members) - count))
    rows.append(("total", "", len(spares), len(used), len(spares) - len(used)))
    lines += ["SPARES BY KIND"] + table(rows, right=(2, 3, 4)) + [""]

    # BY CLUSTER
    rows = [["cluster"] + KINDS + ["used"]]
    for cluster in clusters:
        members = [s for s in spares.values() if s["cluster"] == cluster]
        row = [cluster]
        for kind in KINDS:
            of_kind = [s for s in members if s["kind"] == kind]
            row.append("%d/%d" % (sum(not s["used"] for s in of_kind), len(of_kind)))
        names = ["%s_%d" % (s["kind"], s["index"]) for s in sorted(members, key=lambda s: (s["kind"], s["index"]))
                 if s["used"]]
        row.append(" ".join(names) or "-")
        rows.append(row)
    lines += ["CLUSTERS (left/spares of each kind)"] + table(rows, right=range(1, len(KINDS) + 1)) + [""]

    # USED SPARES
    lines.append("USED SPARES")
    if used:
        rows = [("spare", "cell", "inputs", "output", "far um", "near um", "farthest pin", "used spares (um)")]
        for spare in sorted(used, key=lambda s: s["name"]):
            inputs = " ".join("%s=%s" % (pin, net_text(net, ties)) for pin, net in spare["inputs"].items()
                              if pin not in FLOP_KEPT_PINS)
            output = "%s=%s" % (PINS[spare["master"]][1], spare["output"] or "open")
            rows.append((spare["name"], spare["master"], inputs or "-", output,
                         "%.2f" % spare["far"][0] if spare["far"] else "-",
                         "%.2f" % spare["near"][0] if spare["near"] else "-",
                         "%s %s" % spare["far"][1:] if spare["far"] else "-",
                         " ".join("%s %.2f" % p for p in spare["partners"]) or "-"))
        lines += table(rows, right=(4, 5))
    else:
        lines.append("none")
    lines.append("")

    # CHECKS
    component_fails, count = compare_components(base, eco)
    fails += component_fails
    if not count:
        passes.append("components: %d in both, same cells, placement and orientation" % len(eco["components"]))

    floating = []
    for spare in sorted(spares.values(), key=lambda s: s["name"]):
        for pin, net in spare["inputs"].items():
            if net is None:
                floating.append("%s input floating: %s %s" % ("used spare" if spare["used"] else "spare",
                                                              spare["name"], pin))
    fails += floating
    if not floating:
        passes.append("spare inputs: none floating")

    loads = {net: len(eco["nets"][net]) - 1 for net in ties}
    over = sorted(net for net, n in loads.items() if n > TIE_PINS_MAX)
    fails += ["tie net over %d pins: %s with %d pins beside %s" % (TIE_PINS_MAX, net, loads[net], ties[net][0])
              for net in over]
    if not over:
        passes.append("tie nets: %d, at most %d pins beside the tie" % (len(ties), max(loads.values(), default=0)))

    if args.expect_used is not None:
        if len(used) != args.expect_used:
            fails.append("used spares: %d, expected %d" % (len(used), args.expect_used))
        else:
            passes.append("used spares: %d as expected" % len(used))

    if args.reach is not None:
        beyond = [s for s in sorted(used, key=lambda s: s["name"]) if s["far"] and s["far"][0] > args.reach]
        fails += ["reach: %s is %.2f um from %s %s, beyond %g um" % ((s["name"],) + s["far"] + (args.reach,))
                  for s in beyond]
        if not beyond:
            passes.append("reach: every used spare within %g um of its logic" % args.reach)

    lines.append("CHECKS")
    lines += ["PASS %s" % p for p in passes] + ["FAIL %s" % f for f in fails]
    lines.append("SPARE USE %s: %s, %d used of %d" % (args.level, "FAIL" if fails else "PASS", len(used), len(spares)))
    return lines, bool(fails)


def default_lef():
    home = os.environ.get("FLOW_HOME")
    return [os.path.join(home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")] if home else []


def main():
    parser = argparse.ArgumentParser(description="Spare cells taken by a metal-only ECO of a level")
    parser.add_argument("base", type=Path, help="the level's DEF before the ECO")
    parser.add_argument("eco", type=Path, help="the level's DEF with the ECO")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--expect-used", type=int)
    parser.add_argument("--reach", type=float, help="um from a used spare to its farthest connected cell")
    parser.add_argument("--lef", nargs="+", default=default_lef(),
                        help="LEFs with the cells' sizes; the kit's standard-cell LEF under FLOW_HOME by default")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise InputError("no LEF: set FLOW_HOME or give --lef")
        sizes = read_lef_sizes(args.lef)
        base = read_def(args.base)
        eco = read_def(args.eco)
        find_spares(base)
        spares = find_spares(eco)
        ties = classify(spares, base, eco)
        lines, failed = report(args, base, eco, spares, ties, sizes)
    except (InputError, OSError, ValueError) as error:
        message = "ERROR %s" % error
        print(message, file=sys.stderr)
        if args.out:
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text("SPARE USE %s: %s\n" % (args.level, message))
        return 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
