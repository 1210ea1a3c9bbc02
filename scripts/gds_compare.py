#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

METAL = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)(@\d+)?\s*$")
TILE_UM = 100.0
NAME_PROPERTY = 1        # the flow's GDS writer puts the instance name here
LISTED = 20              # changes and FAIL lines printed a kind; the report file holds all
HASH_MASK = (1 << 64) - 1


class CompareError(Exception):
    pass


# KIT LAYER MAP
def layer_map_path():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CompareError("PDK_ROOT is not set, so the kit's layer map cannot be found")
    folder = Path(root) / "ihp-sg13g2" / "libs.tech" / "klayout"
    path = folder / "tech" / "sg13g2.lyp"
    if path.is_file():
        return path
    found = sorted(folder.rglob("*.lyp")) if folder.is_dir() else []
    if len(found) == 1:
        return found[0]
    raise CompareError("no single layer properties file under %s (found %d)" % (folder, len(found)))


def kit_layers(path=None):
    path = path or layer_map_path()
    try:
        root = ElementTree.parse(str(path)).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError("cannot read the layer map %s: %s" % (path, error))
    layers = {}
    for entry in root.iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        name = (entry.findtext("name") or "").strip()
        match = SOURCE.match(entry.findtext("source") or "")
        if name and match:
            layers.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not layers:
        raise CompareError("the layer map %s names no layer" % path)
    return layers


def kit_layer(name, layers=None):
    layers = layers if layers is not None else kit_layers()
    for number, known in layers.items():
        if known == name:
            return number
    raise CompareError("the kit's layer map has no layer %s" % name)


def layer_class(name):
    return "metal" if name and METAL.match(name.split(".")[0]) else "base"


def layer_label(number, layers):
    return "%s %d/%d" % (layers.get(number, "unmapped"), number[0], number[1])


# READING
def read_top(path, top_name):
    if not Path(path).is_file():
        raise CompareError("no GDS file %s" % path)
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError("cannot read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        raise CompareError("%s has no cell %s" % (path, top_name))
    return layout, top


def layer_numbers(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def flat_multiplicity(layout, top):
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = counts.get(index)
        if not times:
            continue
        for inst in layout.cell(index).each_inst():
            counts[inst.cell_index] += times * inst.size()
    return counts


def flat_shape_count(layout, multiplicity, layer_index):
    return sum(layout.cell(index).shapes(layer_index).size() * times for index, times in multiplicity.items())


def has_texts(layout, multiplicity, layer_index):
    for index in multiplicity:
        for _ in layout.cell(index).shapes(layer_index).each(db.Shapes.STexts):
            return True
    return False


def base_cells(layout, base_indexes):
    holds = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        holds[index] = any(not cell.shapes(layer).is_empty() for layer in base_indexes) \
            or any(holds.get(child, False) for child in cell.each_child_cell())
    return {layout.cell(index).name for index, base in holds.items() if base}


# GEOMETRY
class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def compare_geometry(old_top, old_index, new_top, new_index, dbu, threads):
    # A flat Region works on one thread; the tiling processor takes the same
    # flattening iterators and spreads the tiles over several.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("old_shapes", old_top.begin_shapes_rec(old_index))
    processor.input("new_shapes", new_top.begin_shapes_rec(new_index))
    xor = db.Region()
    old_area, new_area = Sum(), Sum()
    processor.output("xor", xor)
    processor.output("old_area", old_area)
    processor.output("new_area", new_area)
    # A layout within one tile is not tiled, and then _tile is nil.
    processor.queue("var old_merged = old_shapes.merged; var new_merged = new_shapes.merged; "
                    "_output(xor, old_merged ^ new_merged); "
                    "_output(old_area, _tile ? old_merged.area(_tile.bbox) : old_merged.area); "
                    "_output(new_area, _tile ? new_merged.area(_tile.bbox) : new_merged.area)")
    processor.execute("xor")
    return old_area.total * dbu * dbu, new_area.total * dbu * dbu, xor


# TEXTS
# Labels are not polygons, so the XOR leaves them out; a label's string and
# position are compared on their own. The sum of hashes is an order-free
# digest that spares the full count unless the layers differ.
def text_keys(top, layer_index):
    for text in db.Texts(top.begin_shapes_rec(layer_index)).each():
        yield text.string, text.x, text.y


def compare_texts(old_top, old_index, new_top, new_index):
    def digest(top, index):
        count, total = 0, 0
        for key in text_keys(top, index):
            count += 1
            total += hash(key)
        return count, total & HASH_MASK

    if digest(old_top, old_index) == digest(new_top, new_index):
        return 0, 0
    old = Counter(text_keys(old_top, old_index))
    new = Counter(text_keys(new_top, new_index))
    return sum((old - new).values()), sum((new - old).values())


# INSTANCES
def placement(inst):
    key = inst.cplx_trans.to_s()
    shown = inst.dcplx_trans.to_s()
    if inst.is_regular_array():
        key += " array %s %s %dx%d" % (inst.a, inst.b, inst.na, inst.nb)
        shown += " array %s %s %dx%d" % (inst.da, inst.db, inst.na, inst.nb)
    return key, shown


def top_instances(layout, top):
    named, unnamed, shown = {}, Counter(), {}
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index).name
        key, text = placement(inst)
        shown[key] = text
        name = inst.property(NAME_PROPERTY)
        if name is not None and str(name) not in named:
            named[str(name)] = (cell, key)
        else:
            unnamed[(cell, key)] += 1
    return named, unnamed, shown


def compare_instances(old, new):
    old_named, old_unnamed, old_shown = old
    new_named, new_unnamed, new_shown = new
    shown = dict(old_shown)
    shown.update(new_shown)
    changes = []
    for name in sorted(set(old_named) | set(new_named)):
        before, after = old_named.get(name), new_named.get(name)
        if before == after:
            continue
        if before is None:
            changes.append(("added", name, None, after[0], None, after[1]))
        elif after is None:
            changes.append(("removed", name, before[0], None, before[1], None))
        elif before[0] != after[0]:
            changes.append(("swapped", name, before[0], after[0], before[1], after[1]))
        else:
            changes.append(("moved", name, before[0], after[0], before[1], after[1]))
    # Without a name, a removed and an added placement of one cell are taken
    # as a move, pairwise in placement order.
    removed = defaultdict(list)
    added = defaultdict(list)
    for (cell, key), count in (old_unnamed - new_unnamed).items():
        removed[cell] += [key] * count
    for (cell, key), count in (new_unnamed - old_unnamed).items():
        added[cell] += [key] * count
    for cell in sorted(set(removed) | set(added)):
        before, after = sorted(removed[cell]), sorted(added[cell])
        for index in range(max(len(before), len(after))):
            if index < len(before) and index < len(after):
                changes.append(("moved", "unnamed", cell, cell, before[index], after[index]))
            elif index < len(before):
                changes.append(("removed", "unnamed", cell, None, before[index], None))
            else:
                changes.append(("added", "unnamed", None, cell, None, after[index]))
    return [(kind, name, old_cell, new_cell, shown.get(before), shown.get(after))
            for kind, name, old_cell, new_cell, before, after in changes]


def describe(change):
    kind, name, old_cell, new_cell, before, after = change
    cell = "%s -> %s" % (old_cell, new_cell) if kind == "swapped" else new_cell or old_cell
    where = {"added": "at %s" % after, "removed": "from %s" % before}.get(kind, "from %s to %s" % (before, after))
    return "%s (%s) %s %s" % (name, cell, kind, where)


# REPORT
class Report:
    def __init__(self):
        self.lines = []

    def say(self, line="", echo=True):
        self.lines.append(line)
        if echo:
            print(line, flush=True)

    def write(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(self.lines) + "\n")


def parse_layer(text, layers):
    match = SOURCE.match(text)
    if match:
        return int(match.group(1)), int(match.group(2))
    return kit_layer(text, layers)


def compare(args):
    started = time.time()
    layers = kit_layers()
    expect_same = [parse_layer(text, layers) for text in args.expect_same]
    old_layout, old_top = read_top(args.old, args.top)
    new_layout, new_top = read_top(args.new, args.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise CompareError("database units differ: %g um in %s, %g um in %s"
                           % (old_layout.dbu, args.old, new_layout.dbu, args.new))
    dbu = old_layout.dbu
    old_layers, new_layers = layer_numbers(old_layout), layer_numbers(new_layout)
    numbers = sorted(set(old_layers) | set(new_layers))
    for number in numbers:
        old_layers.setdefault(number, old_layout.layer(db.LayerInfo(*number)))
        new_layers.setdefault(number, new_layout.layer(db.LayerInfo(*number)))
    old_counts = flat_multiplicity(old_layout, old_top)
    new_counts = flat_multiplicity(new_layout, new_top)

    report = Report()
    report.say("old: %s" % args.old)
    report.say("new: %s" % args.new)
    report.say("top cell: %s, %d layers, tiles of %g um on %d threads" % (args.top, len(numbers), TILE_UM, args.threads))
    report.say()

    # LAYERS
    header = "%-22s %-8s %-5s %12s %12s %16s %16s %14s %8s  %s" % (
        "layer", "number", "class", "shapes old", "shapes new", "area old um2", "area new um2",
        "xor area um2", "texts", "verdict")
    report.say(header)
    report.say("-" * len(header))
    differing = []
    for number in numbers:
        old_index, new_index = old_layers[number], new_layers[number]
        name = layers.get(number, "unmapped")
        kind = layer_class(layers.get(number))
        old_shapes = flat_shape_count(old_layout, old_counts, old_index)
        new_shapes = flat_shape_count(new_layout, new_counts, new_index)
        old_area, new_area, xor = compare_geometry(old_top, old_index, new_top, new_index, dbu, args.threads)
        xor_area = xor.area() * dbu * dbu
        text_change = (0, 0)
        if has_texts(old_layout, old_counts, old_index) or has_texts(new_layout, new_counts, new_index):
            text_change = compare_texts(old_top, old_index, new_top, new_index)
        differs = not xor.is_empty() or text_change != (0, 0)
        texts = "-%d+%d" % text_change if text_change != (0, 0) else "same"
        report.say("%-22s %-8s %-5s %12d %12d %16.3f %16.3f %14.6f %8s  %s" % (
            name, "%d/%d" % number, kind, old_shapes, new_shapes, old_area, new_area, xor_area, texts,
            "DIFFERS" if differs else "same"))
        if differs:
            differing.append((number, kind, xor))
    report.say()
    for number, kind, xor in differing:
        if not xor.is_empty():
            box = xor.bbox().to_dtype(dbu)
            report.say("%s: xor within (%.3f, %.3f) to (%.3f, %.3f) um" % (
                layer_label(number, layers), box.left, box.bottom, box.right, box.top))

    # CELLS AND INSTANCES
    old_cells = {old_layout.cell(index).name for index in old_counts}
    new_cells = {new_layout.cell(index).name for index in new_counts}
    base_old = base_cells(old_layout, [old_layers[n] for n in numbers if layer_class(layers.get(n)) == "base"])
    base_new = base_cells(new_layout, [new_layers[n] for n in numbers if layer_class(layers.get(n)) == "base"])
    with_base = base_old | base_new
    changes = compare_instances(top_instances(old_layout, old_top), top_instances(new_layout, new_top))
    report.say("cells only in old: %s" % (", ".join(sorted(old_cells - new_cells)) or "none"))
    report.say("cells only in new: %s" % (", ".join(sorted(new_cells - old_cells)) or "none"))
    base_changes = [change for change in changes if change[2] in with_base or change[3] in with_base]
    metal_changes = [change for change in changes if change not in base_changes]
    report.say("top instances: %d old, %d new; %d changed of cells with base layers, %d of metal-only cells"
               % (sum(1 for _ in old_top.each_inst()), sum(1 for _ in new_top.each_inst()),
                  len(base_changes), len(metal_changes)))
    for title, group in (("instance", base_changes), ("metal-only cell instance", metal_changes)):
        for index, change in enumerate(group):
            report.say("  %s %s" % (title, describe(change)), echo=index < LISTED)
        if len(group) > LISTED:
            print("  ... and %d more %s changes in the report" % (len(group) - LISTED, title))
    report.say()

    # VERDICT
    base_differing = [number for number, kind, _ in differing if kind == "base"]
    report.say("layers differing: %s" % (", ".join("%s (%d/%d)" % (layers.get(n, "unmapped"), *n)
                                                    for n, _, _ in differing) or "none"))
    report.say("base layers differing: %d" % len(base_differing))
    failures = []
    for number in expect_same:
        if number in [n for n, _, _ in differing]:
            failures.append("FAIL layer %s differs, expected the same" % layer_label(number, layers))
    if args.expect_only_metal:
        failures += ["FAIL base layer %s differs" % layer_label(number, layers) for number in base_differing]
        failures += ["FAIL instance %s" % describe(change) for change in base_changes]
    for index, line in enumerate(failures):
        report.say(line, echo=index < LISTED)
    if len(failures) > LISTED:
        print("... and %d more FAIL lines in the report" % (len(failures) - LISTED))
    verdict = "FAIL" if failures else "PASS"
    report.say("gds_compare: %s, %d layers compared in %.0f s" % (verdict, len(numbers), time.time() - started))
    if args.out:
        report.write(args.out)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one level layer by layer.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True, help="top cell, the same in both files")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--expect-same", nargs="*", default=[], metavar="LAYER/DT",
                        help="layers that must not differ, as numbers or kit names")
    parser.add_argument("--expect-only-metal", action="store_true",
                        help="fail on any base layer difference or changed instance of a cell with base layers")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        return compare(args)
    except CompareError as error:
        print("gds_compare: ERROR %s" % error, file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("gds_compare: ERROR the comparison did not finish", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
