#!/usr/bin/env python3
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent

# TOP OUTLINE
MARGIN = (59.52, 3.78)
SOUTH_SPINE = 128.52
NORTH_BAND = 37.80
CHANNEL = 24.96
PROBE_WIDTH = 800.64


def outline(master, probe_height, fit_width):
    """A top plan with four partitions and the fit region, and its placed DEF."""
    margin_x, margin_y = MARGIN
    width = round(2 * margin_x + 4 * PROBE_WIDTH + 4 * CHANNEL + fit_width, 3)
    height = round(2 * margin_y + SOUTH_SPINE + probe_height + NORTH_BAND, 3)
    core = [margin_x, margin_y, round(width - margin_x, 3), round(height - margin_y, 3)]
    bottom = round(margin_y + SOUTH_SPINE, 3)
    top = round(bottom + probe_height, 3)

    columns = {}
    x = margin_x
    for name, column_width in [("u_probe0", PROBE_WIDTH), ("u_probe1", PROBE_WIDTH), ("fit", fit_width),
                               ("u_probe2", PROBE_WIDTH), ("u_probe3", PROBE_WIDTH)]:
        columns[name] = [round(x, 3), bottom, round(x + column_width, 3), top]
        x += column_width + CHANNEL
    partitions = [columns["u_probe%d" % index] for index in range(4)]
    ordered = sorted(partitions + [columns["fit"]])
    channels = [[left[2], bottom, right[0], top] for left, right in zip(ordered, ordered[1:])]

    plan = {
        "design": "outline_case",
        "die": [0, 0, width, height],
        "core": core,
        "macros": [{"role": "partition", "master": master, "match": "u_probe%d" % index,
                    "x": box[0], "y": box[1], "orient": "R0"} for index, box in enumerate(partitions)],
        "halos": [],
        "keepouts": [],
        "pins": [],
        "fixed_pins": [],
        "macro_orients": ["R0", "MX"],
        "utilization_target": None,
        "utilization_min": None,
        "top_signal_layer": "Metal5",
        "regions": {
            "north_band": [core[0], top, core[2], core[3]],
            "south_spine": [core[0], core[1], core[2], bottom],
            "fit": columns["fit"],
            "partitions": partitions,
            "channels": channels,
            "max_channel": 25.0,
        },
        "projection": {"aspect_ratio": round(width / height, 4), "fit_width_um": fit_width},
    }

    rows = ["    - u_probe%d %s + FIXED ( %d %d ) N ;" % (index, master, round(1000 * box[0]), round(1000 * box[1]))
            for index, box in enumerate(partitions)]
    rows.append("    - u_scan_flop sg13g2_sdfrbpq_1 + PLACED ( %d %d ) N ;" % (
        round(1000 * columns["fit"][0]), round(1000 * bottom)))
    text = ["# Written by make_cases.py", "VERSION 5.8 ;", "DESIGN outline_case ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( %d %d ) ;" % (round(1000 * width), round(1000 * height)),
            "COMPONENTS %d ;" % len(rows)] + rows + ["END COMPONENTS", "END DESIGN"]
    return plan, "\n".join(text) + "\n"


def write(name, plan, design=None):
    (HERE / (name + ".json")).write_text(json.dumps(plan, indent=1) + "\n")
    if design:
        (HERE / (name + ".def")).write_text(design)


# The first outline, 3.76:1 with a fit region of 1,300.32 um, and the
# outline of 277 partition rows at 4:1
plan, design = outline("probe_first", 1081.08, 1300.32)
write("first_outline", plan, design)
del plan["regions"]["fit"]
write("no_fit", plan)
write("new_outline", *outline("probe_new", 1054.62, 1492.32))


# TIES AND SPARES
SPARE_MIX = [("flop_0", "sg13g2_sdfrbpq_1"), ("flop_1", "sg13g2_sdfrbpq_1"), ("mux_0", "sg13g2_mux2_1"),
             ("mux_1", "sg13g2_mux2_1"), ("nand_0", "sg13g2_nand2_1"), ("nand_1", "sg13g2_nand2_1"),
             ("nor_0", "sg13g2_nor2_1"), ("nor_1", "sg13g2_nor2_1"), ("inv_0", "sg13g2_inv_1"),
             ("inv_1", "sg13g2_inv_1"), ("xor_0", "sg13g2_xor2_1"), ("aoi_0", "sg13g2_a21oi_1"),
             ("oai_0", "sg13g2_o21ai_1"), ("buf_0", "sg13g2_buf_4"), ("delay_0", "sg13g2_dlygate4sd3_1"),
             ("tielo_0", "sg13g2_tielo"), ("tielo_1", "sg13g2_tielo"), ("tielo_2", "sg13g2_tielo"),
             ("tielo_3", "sg13g2_tielo"), ("tiehi_0", "sg13g2_tiehi")]


def spares_case():
    """A tie with nine pins beside one with eight, a whole spare cluster and
    one short of its buffer, and a register 400 um from both clusters."""
    plan = {"design": "spares_case", "die": [0, 0, 800, 200], "core": [10, 10, 790, 190], "macros": [],
            "halos": [], "keepouts": [], "pins": [], "fixed_pins": [], "macro_orients": ["R0"],
            "utilization_target": None, "utilization_min": None, "top_signal_layer": "Metal5", "regions": {}}
    rows = []
    nets = []
    for tie, loads, x in (("u_tie_nine", 9, 20), ("u_tie_eight", 8, 60)):
        rows.append("    - %s sg13g2_tielo + PLACED ( %d 20000 ) N ;" % (tie, 1000 * x))
        pins = ["( %s L_LO )" % tie]
        for index in range(loads):
            name = "%s_load_%d" % (tie, index)
            rows.append("    - %s sg13g2_inv_1 + PLACED ( %d 30000 ) N ;" % (name, 1000 * x + 2400 * index))
            pins.append("( %s A )" % name)
        nets.append("    - %s_net %s ;" % (tie, " ".join(pins)))
    for cluster, x in ((0, 100), (1, 140)):
        for index, (role, master) in enumerate(SPARE_MIX):
            if cluster == 1 and role == "buf_0":
                continue
            rows.append("    - spare_%d_%s %s + FIRM ( %d %d ) N ;" % (
                cluster, role, master, 1000 * x + 2000 * (index % 5), 50000 + 3780 * (index // 5)))
    rows.append("    - u_near_flop sg13g2_sdfrbpq_1 + PLACED ( 130000 100000 ) N ;")
    rows.append("    - u_far_flop sg13g2_sdfrbpq_1 + PLACED ( 560000 100000 ) N ;")
    text = ["# Written by make_cases.py", "VERSION 5.8 ;", "DESIGN spares_case ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 800000 200000 ) ;", "COMPONENTS %d ;" % len(rows)] + rows + [
            "END COMPONENTS", "NETS %d ;" % len(nets)] + nets + ["END NETS", "END DESIGN"]
    return plan, "\n".join(text) + "\n"


write("spares", *spares_case())
