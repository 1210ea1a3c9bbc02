#!/usr/bin/env python3
"""Places of the spare cell clusters of one level, from its registers.

Reads a JSON file written by flow/spares.tcl and writes the clusters' lower
left corners, one "x y" line each, west to east.
"""
import argparse
import json
import sys

BIN = 10.0        # registers are counted on this grid (um)
STEP = 5.0        # search step for a free place (um)
SEARCH = 300.0    # furthest a cluster may move to find free rows (um)
WINDOW = 40.0     # a cluster takes the emptiest rows this near its place (um)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def weighted_median(values):
    values = sorted(values)
    total = sum(weight for _, weight in values)
    running = 0.0
    for value, weight in values:
        running += weight
        if running >= total / 2:
            return value
    return values[-1][0]


def bins_of(registers):
    counts = {}
    for x, y in registers:
        key = (int(x // BIN), int(y // BIN))
        counts[key] = counts.get(key, 0) + 1
    return [((i + 0.5) * BIN, (j + 0.5) * BIN, n) for (i, j), n in sorted(counts.items())]


def greedy_cover(bins, reach):
    """Centres on register bins until every bin lies within reach of one."""
    points = [(x, y) for x, y, _ in bins]
    covers = [[k for k, q in enumerate(points) if manhattan(p, q) <= reach] for p in points]
    left = set(range(len(points)))
    centres = []
    while left:
        best = max(range(len(points)), key=lambda c: (sum(bins[k][2] for k in covers[c] if k in left), -c))
        centres.append(points[best])
        left -= set(covers[best])
    return centres


def k_medians(bins, centres, rounds=30):
    """Centres moved to the weighted medians of their registers."""
    for _ in range(rounds):
        groups = [[] for _ in centres]
        for x, y, n in bins:
            nearest = min(range(len(centres)), key=lambda c: (manhattan((x, y), centres[c]), c))
            groups[nearest].append((x, y, n))
        moved = []
        for centre, group in zip(centres, groups):
            if not group:
                moved.append(centre)
                continue
            moved.append((weighted_median([(x, n) for x, _, n in group]),
                          weighted_median([(y, n) for _, y, n in group])))
        if moved == centres:
            break
        centres = moved
    return centres


def farthest_split(bins, centres, count):
    """Adds centres where the register load per centre is highest."""
    centres = list(centres)
    while len(centres) < count:
        load = [0] * len(centres)
        members = [[] for _ in centres]
        for x, y, n in bins:
            nearest = min(range(len(centres)), key=lambda c: (manhattan((x, y), centres[c]), c))
            load[nearest] += n
            members[nearest].append((x, y, n))
        heaviest = max(range(len(centres)), key=lambda c: (load[c], -c))
        far = max(members[heaviest], key=lambda b: (manhattan((b[0], b[1]), centres[heaviest]), b[2]))
        centres.append((far[0], far[1]))
    return centres


def overlaps(box, blocked):
    x1, y1, x2, y2 = box
    return any(x1 < b[2] and b[0] < x2 and y1 < b[3] and b[1] < y2 for b in blocked)


def rows_by_height(rows):
    spans = {}
    for x1, y1, x2, _ in rows:
        spans.setdefault(round(y1, 2), []).append((x1, x2))
    return spans


def on_rows(box, spans, row):
    """Every row height of the box lies inside one placement row."""
    y = box[1]
    while y < box[3] - row / 2:
        if not any(x1 <= box[0] + 0.001 and x2 >= box[2] - 0.001 for x1, x2 in spans.get(round(y, 2), [])):
            return False
        y += row
    return True


def occupancy(cells):
    """Placed cell area on a grid of STEP, by bin."""
    grid = {}
    for x1, y1, x2, y2 in cells:
        for i in range(int(x1 // STEP), int(x2 // STEP) + 1):
            for j in range(int(y1 // STEP), int(y2 // STEP) + 1):
                width = min(x2, (i + 1) * STEP) - max(x1, i * STEP)
                height = min(y2, (j + 1) * STEP) - max(y1, j * STEP)
                if width > 0 and height > 0:
                    grid[(i, j)] = grid.get((i, j), 0.0) + width * height
    return grid


def covered(box, grid):
    x1, y1, x2, y2 = box
    return sum(grid.get((i, j), 0.0) for i in range(int(x1 // STEP), int(x2 // STEP) + 1)
               for j in range(int(y1 // STEP), int(y2 // STEP) + 1))


def free_place(centre, size, core, blocked, site, row, grid, rows):
    """The lower left corner of a free box of the cluster's size near the centre:
    the emptiest within WINDOW of it, else the nearest free one."""
    width, height = size
    best = None
    steps = int(SEARCH / STEP)
    for i in range(-steps, steps + 1):
        for j in range(-steps, steps + 1):
            x = centre[0] - width / 2 + i * STEP
            y = centre[1] - height / 2 + j * STEP
            x = core[0] + round((x - core[0]) / site) * site
            y = core[1] + round((y - core[1]) / row) * row
            box = (x, y, x + width, y + height)
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                continue
            if overlaps(box, blocked) or not on_rows(box, rows, row):
                continue
            distance = manhattan((x + width / 2, y + height / 2), centre)
            if distance <= WINDOW:
                key = (0, covered(box, grid), distance)
            else:
                key = (1, distance, 0.0)
            if best is None or key < best[0]:
                best = (key, x, y)
    if best is None:
        return None
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("survey", help="JSON from flow/spares.tcl")
    parser.add_argument("places", help="output: one cluster corner a line")
    args = parser.parse_args()

    with open(args.survey) as stream:
        survey = json.load(stream)
    registers = survey["registers"]
    if not registers:
        sys.exit("spare places: no registers in %s" % args.survey)
    reach = survey["reach"]
    size = survey["cluster_size"]
    core = survey["core"]
    blocked = survey["blocked"]

    # Count: the area share, but never fewer than the cover needs. A register
    # must lie within the reach of a cluster's middle once the cluster has
    # moved to free rows and the register has been legalized, so the placed
    # clusters are held to the reach less the cluster's half size, and the
    # cover aims half a search window inside that.
    bins = bins_of(registers)
    limit = reach - (size[0] + size[1]) / 2
    aim = limit - WINDOW / 2
    cover = greedy_cover(bins, aim)
    count = max(len(cover), int(round(survey["area_share"] * survey["cell_area"] / survey["cluster_area"])))
    centres = k_medians(bins, farthest_split(bins, cover, count))

    # Free rows, and a cluster more wherever the move to them leaves
    # registers out of reach
    grid = occupancy(survey["cells"])
    spans = rows_by_height(survey["rows"])
    places = []
    for centre in centres:
        place = free_place(centre, size, core, blocked + [[x, y, x + size[0], y + size[1]] for x, y in places],
                           survey["site"], survey["row"], grid, spans)
        if place is None:
            sys.exit("spare places: no free place within %g um of %.1f %.1f" % (SEARCH, centre[0], centre[1]))
        places.append(place)
    for _ in range(len(bins)):
        middles = [(x + size[0] / 2, y + size[1] / 2) for x, y in places]
        outside = [(x, y) for x, y, _ in bins if min(manhattan((x, y), m) for m in middles) > limit]
        if not outside:
            break
        place = free_place(outside[0], size, core, blocked + [[x, y, x + size[0], y + size[1]] for x, y in places],
                           survey["site"], survey["row"], grid, spans)
        if place is None:
            sys.exit("spare places: no free place near %.1f %.1f" % outside[0])
        places.append(place)
    else:
        sys.exit("spare places: registers still out of reach")

    places.sort()
    with open(args.places, "w") as stream:
        for x, y in places:
            stream.write("%.3f %.3f\n" % (x, y))
    worst = max(min(manhattan((x, y), (px + size[0] / 2, py + size[1] / 2)) for px, py in places)
                for x, y, _ in bins)
    print("spare places: %d registers in %d bins, cover %d, share %d, %d clusters, farthest bin %.1f um from a centre"
          % (len(registers), len(bins), len(cover), count, len(places), worst))


if __name__ == "__main__":
    main()
