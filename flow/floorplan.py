#!/usr/bin/env python3
"""Floorplan numbers of the probe partition and of the top, for the flow and its checks."""

import argparse
import json
import math
from pathlib import Path

# KIT
SITE_X = 0.48
ROW_Y = 3.78

SRAM_2P = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_2P_SIZE = (702.83, 136.97)
SRAM_1P = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_1P_SIZE = (784.48, 118.78)

# SIZING FROM THE ROUTED PARTITION
# Release 2.0 gates most of the partition's registers, which takes their
# hold multiplexers away. The gated RTL, placed and routed globally in the
# release 1.1 outline (800.64 x 1,054.62 um), gave 286,661 um2 of cells
# (run 024), against 324,221 um2 before. The final partition of the outline
# derived from that, with the routed ECO's hold cells for the clock-pin
# window and the gates' reset term, held 288,872 um2, 54.18% (run 031).
# The outline is derived from that final area. Width and height are found together, because the top's fit region
# is 476.6 + 4 x (height - width) um at 4:1 and must stay at least 1,300 um
# wide: the height stays at least 205.9 um more than the width. Of the
# outlines that keep this, we take the fewest rows at which the widest
# width keeps utilization after routing at or below 54%, and then the width
# in sites that brings it nearest 53.75%, the middle of the 53.5% to 54.0%
# band, so that a routed area within 0.25% of the measured one lands in it.
PROBE_ROUTED_CELL_AREA = 288872.0
PROBE_UTILIZATION = 0.54
PROBE_UTILIZATION_AIM = 0.5375
PROBE_UTILIZATION_BOUNDS = (0.535, 0.540)
PROBE_HEIGHT_OVER_WIDTH = 205.9

# PARTITION OUTLINE
PROBE_CORE_MARGIN = (4.80, 3.78)

# Halos: 10 um where an SRAM backs onto logic, 15 um on its pin edge, so
# that the pins keep room for their tie cells and buffers.
HALO = 10.0
PIN_HALO = 15.0

# The nets from the ADC column and the read data turn round the SRAMs'
# west ends. With the narrower outline of release 2.0 the gcell at the
# lower SRAM's south-west corner overflowed Metal4 by a track with a 10 um
# halo (run 025). The west ends get 25 um, as the fit SRAMs' ends do at the
# top, so that no cell's pins crowd them.
PROBE_END_HALO = 25.0

# The FIFO channel between the two SRAMs holds the pin halos and about six
# rows of ring logic. With 13 rows the ADC bus, turning in at its west
# mouth under the upper SRAM's pins, overflowed Metal3 there by a track
# after repair at 277 rows; 14 route clean. The SRAMs' halos, and so the
# utilization, do not change with it.
FIFO_CHANNEL_ROWS = 14

# The ADC column west of the SRAMs takes the capture side of the ring, so
# adc_* and clk_adc enter there on the north edge.
ADC_PIN_SPAN = (8.16, 80.16)

# TOP OUTLINE
# West to east: u_probe0, u_probe1, the fit region, u_probe2, u_probe3, with
# plain channels between them. The north band carries the clk_adc trunk and
# the falling-edge capture ranks, the south spine the partition buses, the
# clk_core trunk, scan and repeaters.
#
# The top's first synthesis at MAC_COLUMNS = 6 gave 32,153 cells, 4,630 of
# them flops, in 481,433 um2. With scan and 15% for the tree and repair that
# is about 631,000 um2 after routing. The fit region of 1,300 x 1,081 um, less
# its four SRAM halos, with the north band and the south spine, leaves
# 1,343,000 um2 of free core, so the top's own logic fills 47% of it. The
# partitions set the height and four of them set most of the width.
#
# The partitions block Metal1 to Metal5, so every net between the fit
# region and u_probe2 or u_probe3 runs east through the south spine or the
# north band. The first global route of the top needed 417 horizontal
# tracks across the west edge of u_probe2, where a spine of 18 rows gave
# 342. The spine had 34 rows, about 560 tracks on Metal3 and Metal5 after
# the router's reserve. With a north band of 5 rows the third capture
# rank spilled west of u_probe2 and its words overflowed the band there,
# so the band has 10.
#
# In release 2.0 the partitions are 261 rows high and the fit region 1,318
# um wide, and the gcells where the partition buses turn out of the spine
# into the fit region and up to u_probe2's pins overflowed Metal3 by a
# track or two (64 gcells, run 026). At 38 rows single Metal2 gcells along
# the spine stayed a track over (runs 027 to 029): the smaller fit region
# pushes its logic into the spine. The spine has 44 rows, which gives
# about 100 more tracks than at 34 and, at 4:1, 151 um more fit region
# (1,469 um), near release 1.0's 1,492 um.
#
# The strip is four times as wide as it is high, within 1%. The partitions,
# channels and margins take a fixed width, and the fit region takes the
# rest: 1,492.32 um at 277 partition rows in release 1.0, against 1,300 um
# in the first outline, where the columns beside the fit SRAMs overflowed.
# A fit region narrower than 1,300 um is refused.
CHANNEL = 24.96
STRIP_RATIO = 4.0

# The fit region's nets from the history SRAMs to the stream pins and from
# the matrix SRAMs to the fit control turn round the SRAMs' ends. With 10 um
# halos the gcells at those corners, part covered by the SRAMs, overflowed
# by one or two tracks on Metal2, Metal4 and Metal5. The ends get 25 um, so
# that no cell's pins crowd them. In release 2.0 the MAC products and a
# gate's tree still left the gcell at matrix B's west end a Metal4 track
# over through every reroute (run 031), so the ends get 35 um.
SRAM_END_HALO = 35.0

MOUTH_MARGIN = 40.0
MOUTH_DENSITY = 0.3
STRIP_TOLERANCE = 0.01
FIT_MIN_WIDTH = 1300.0
NORTH_BAND = 37.80
SOUTH_SPINE = 166.32
TOP_MARGIN = (59.52, 3.78)


def snap(value, grid, origin=0.0):
    return round(origin + math.floor((value - origin) / grid + 1e-9) * grid, 3)


def rect(x1, y1, x2, y2):
    return [round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)]


def probe_outline():
    """Rows and die width of the partition."""
    _, margin_y = PROBE_CORE_MARGIN
    rows = 200
    while True:
        height = rows * ROW_Y + 2 * margin_y
        widest = snap(height - PROBE_HEIGHT_OVER_WIDTH, SITE_X)
        if PROBE_ROUTED_CELL_AREA / probe_free_area(rows, widest) <= PROBE_UTILIZATION:
            break
        rows += 1
    width = widest
    best = widest
    while True:
        width = round(width - SITE_X, 3)
        utilization = PROBE_ROUTED_CELL_AREA / probe_free_area(rows, width)
        if utilization > PROBE_UTILIZATION_BOUNDS[1]:
            break
        if abs(utilization - PROBE_UTILIZATION_AIM) < abs(
                PROBE_ROUTED_CELL_AREA / probe_free_area(rows, best) - PROBE_UTILIZATION_AIM):
            best = width
    return rows, best


def probe_die(rows, width):
    _, margin_y = PROBE_CORE_MARGIN
    return (width, round(rows * ROW_Y + 2 * margin_y, 3))


def probe_free_area(rows, width):
    plan = probe_plan(rows, width, checked=False)
    return plan["projection"]["free_area_um2"]


def probe_plan(rows=None, width=None, checked=True):
    if rows is None:
        rows, width = probe_outline()
    width, height = probe_die(rows, width)
    margin_x, margin_y = PROBE_CORE_MARGIN
    core = rect(margin_x, margin_y, width - margin_x, height - margin_y)
    sram_w, sram_h = SRAM_2P_SIZE

    # SRAM PAIR
    # Flush with the core's north-east corner. The upper SRAM is R0 with its
    # pins facing south, the lower one MX with its pins facing north, so
    # that both face the FIFO channel.
    upper_x = snap(core[2] - sram_w, SITE_X, core[0])
    upper_y = snap(core[3] - sram_h, ROW_Y, core[1])
    lower_top = upper_y - FIFO_CHANNEL_ROWS * ROW_Y
    lower_y = snap(lower_top - sram_h, ROW_Y, core[1])
    macros = [
        {"role": "ring_upper", "master": SRAM_2P, "match": "*u_ram_high*",
         "x": upper_x, "y": upper_y, "orient": "R0"},
        {"role": "ring_lower", "master": SRAM_2P, "match": "*u_ram_low*",
         "x": upper_x, "y": lower_y, "orient": "MX"},
    ]

    halos = [
        rect(upper_x - PROBE_END_HALO, upper_y - PIN_HALO, core[2], core[3]),
        rect(upper_x - PROBE_END_HALO, lower_y - HALO, core[2], lower_y + sram_h + PIN_HALO),
    ]

    # PINS
    centre = round(width / 2, 3)
    pins = [
        {"edge": "top", "names": ["adc_*", "rst_adc_n"], "span": list(ADC_PIN_SPAN)},
        {"edge": "bottom", "names": ["cfg_*"], "span": [40.0, 230.0]},
        {"edge": "bottom", "names": ["prd_*"], "span": [240.0, 380.0]},
        {"edge": "bottom", "names": ["phs_*"], "span": [420.0, 560.0]},
        {"edge": "bottom", "names": ["sts_*"], "span": [570.0, 640.0]},
        {"edge": "bottom", "names": ["scan_*", "test_mode", "rst_core_n"], "span": [650.0, 760.0]},
    ]
    fixed_pins = [
        {"name": "clk_core", "edge": "bottom", "x": centre},
        {"name": "clk_adc", "edge": "top", "x": round(sum(ADC_PIN_SPAN) / 2, 3)},
    ]

    # PROJECTION
    macro_area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in halos)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - macro_area
    routed_utilization = PROBE_ROUTED_CELL_AREA / free_area
    low, high = PROBE_UTILIZATION_BOUNDS
    if checked and height - width < PROBE_HEIGHT_OVER_WIDTH:
        raise SystemExit("floorplan: the partition is only %.2f um taller than wide, under %.1f"
                         % (height - width, PROBE_HEIGHT_OVER_WIDTH))
    if checked and not low <= routed_utilization <= high:
        raise SystemExit("floorplan: %d rows give %.2f%% after routing, outside %.1f%% to %.1f%%"
                         % (rows, 100 * routed_utilization, 100 * low, 100 * high))
    projection = {
        "rows": rows,
        "core_area_um2": round(core_area),
        "free_area_um2": round(free_area, 1),
        "routed_cell_area_um2": round(PROBE_ROUTED_CELL_AREA),
        "routed_utilization": round(routed_utilization, 4),
    }

    return {
        "design": "fcp_probe",
        "die": rect(0, 0, width, height),
        "core": core,
        "macros": macros,
        "halos": halos,
        "keepouts": halos,
        "pins": pins,
        "fixed_pins": fixed_pins,
        "macro_orients": ["R0", "MX"],
        "clock_gates": True,
        "utilization_target": PROBE_UTILIZATION,
        "utilization_min": 0.44,
        "utilization_bounds": list(PROBE_UTILIZATION_BOUNDS),
        "top_signal_layer": "Metal5",
        "regions": {},
        "projection": projection,
    }


def top_plan():
    probe_w, probe_h = probe_die(*probe_outline())
    margin_x, margin_y = TOP_MARGIN
    height = round(2 * margin_y + SOUTH_SPINE + probe_h + NORTH_BAND, 3)
    fixed = 2 * margin_x + 4 * probe_w + 4 * CHANNEL
    fit_width = snap(STRIP_RATIO * height - fixed, SITE_X)
    width = round(fixed + fit_width, 3)
    ratio = width / height
    if abs(ratio / STRIP_RATIO - 1) > STRIP_TOLERANCE:
        raise SystemExit("floorplan: the top is %.2f:1, not within 1%% of 4:1" % ratio)
    if fit_width < FIT_MIN_WIDTH:
        raise SystemExit("floorplan: the fit region is %.2f um wide, under %.0f" % (fit_width, FIT_MIN_WIDTH))
    core = rect(margin_x, margin_y, width - margin_x, height - margin_y)

    # COLUMNS
    spine = rect(core[0], core[1], core[2], core[1] + SOUTH_SPINE)
    band = rect(core[0], spine[3] + probe_h, core[2], core[3])
    y0 = spine[3]
    x = core[0]
    partitions = []
    channels = []
    fit = None
    for column in ["u_probe0", "u_probe1", "fit", "u_probe2", "u_probe3"]:
        if column == "fit":
            fit = rect(x, y0, x + fit_width, y0 + probe_h)
            x += fit_width
        else:
            partitions.append({"inst": column, "rect": rect(x, y0, x + probe_w, y0 + probe_h)})
            x += probe_w
        if column != "u_probe3":
            channels.append(rect(x, y0, x + CHANNEL, y0 + probe_h))
            x += CHANNEL

    macros = [
        {"role": "partition", "inst": p["inst"], "master": "fcp_probe", "match": p["inst"],
         "x": p["rect"][0], "y": p["rect"][1], "orient": "R0"}
        for p in partitions
    ]

    # FIT REGION
    # From north to south: matrix SRAM A (R0, pins south), the MAC array,
    # matrix SRAM B (MX, pins north), the fit control, history SRAM C (R0,
    # pins south), the history and stream logic, history SRAM D (MX, pins
    # north). The south spine and the stream pins lie just below D.
    sram_w, sram_h = SRAM_1P_SIZE
    sram_x = snap(fit[0] + (fit_width - sram_w) / 2, SITE_X, core[0])
    mac_rows = 48
    control_rows = 30
    history_rows = 40
    y_a = snap(fit[3] - sram_h - HALO, ROW_Y, core[1])
    y_b = snap(y_a - mac_rows * ROW_Y - sram_h, ROW_Y, core[1])
    y_c = snap(y_b - control_rows * ROW_Y - sram_h, ROW_Y, core[1])
    y_d = snap(y_c - history_rows * ROW_Y - sram_h, ROW_Y, core[1])
    sram_rows = [
        ("matrix_a", "*u_matrix0*", y_a, "R0"),
        ("matrix_b", "*u_matrix1*", y_b, "MX"),
        ("history_c", "*u_history*u_sram_high*", y_c, "R0"),
        ("history_d", "*u_history*u_sram_low*", y_d, "MX"),
    ]
    halos = []
    for role, match, y, orient in sram_rows:
        macros.append({"role": role, "master": SRAM_1P, "match": match,
                       "x": sram_x, "y": y, "orient": orient})
        south = PIN_HALO if orient == "R0" else HALO
        north = HALO if orient == "R0" else PIN_HALO
        halos.append(rect(sram_x - SRAM_END_HALO, y - south, sram_x + sram_w + SRAM_END_HALO, y + sram_h + north))

    # PINS
    centre = round(width / 2, 3)
    pins = [
        {"edge": "bottom", "names": ["apb_*"], "span": [centre - 560.0, centre - 60.0]},
        {"edge": "bottom", "names": ["rst_*", "scan_en", "test_mode"], "span": [centre - 40.0, centre + 40.0]},
        {"edge": "bottom", "names": ["coef_*"], "span": [centre + 60.0, centre + 360.0]},
        {"edge": "bottom", "names": ["scan_in*", "scan_out*"], "span": [centre + 380.0, centre + 560.0]},
    ]
    for index, p in enumerate(partitions):
        pins.append({"edge": "top", "names": ["adc%d_*" % index],
                     "span": [p["rect"][0] + 20.0, p["rect"][2] - 20.0]})
    fixed_pins = [
        {"name": "clk_core", "edge": "bottom", "x": centre},
        {"name": "clk_link", "edge": "bottom", "x": round(centre - 50.0, 3)},
        {"name": "clk_apb", "edge": "bottom", "x": round(centre + 50.0, 3)},
        {"name": "clk_adc", "edge": "top", "x": centre},
    ]

    # CHANNEL MOUTHS
    # The partition buses turn out of the spine at the channels, into the
    # fit region and up to the partitions' south pins. Cells placed there,
    # such as phase bank flops drawn towards the ports, left single gcells a
    # track or two over on Metal2 (run 028). The spine below each channel
    # and 40 um either side of it takes cells at 30% density at most.
    # Holding the whole spine to 35% instead pushed its cells into the band
    # and round the partitions' corners (over 1,300 gcells over, run 030).
    mouths = [rect(c[0] - MOUTH_MARGIN, spine[1], c[2] + MOUTH_MARGIN, spine[3]) for c in channels]

    return {
        "design": "fcp_top",
        "die": rect(0, 0, width, height),
        "core": core,
        "macros": macros,
        "halos": halos,
        "keepouts": halos + channels,
        "partial_keepouts": mouths,
        "partial_density": MOUTH_DENSITY,
        "pins": pins,
        "fixed_pins": fixed_pins,
        "macro_orients": ["R0", "MX"],
        "clock_gates": True,
        "utilization_target": None,
        "utilization_min": None,
        "top_signal_layer": "Metal5",
        "regions": {
            "north_band": band,
            "south_spine": spine,
            "fit": fit,
            "partitions": [p["rect"] for p in partitions],
            "channels": channels,
            "max_channel": 25.0,
        },
        "projection": {"aspect_ratio": round(ratio, 4), "fit_width_um": fit_width},
    }


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (k, tcl_value(v)) for k, v in value.items()) + "}"
    text = str(value)
    return "{%s}" % text if (" " in text or not text) else text


def write(plan, folder):
    folder.mkdir(parents=True, exist_ok=True)
    die = " ".join("%g" % v for v in plan["die"])
    core = " ".join("%g" % v for v in plan["core"])
    (folder / "floorplan.mk").write_text(
        "# Written by flow/floorplan.py\n"
        "export DIE_AREA = %s\nexport CORE_AREA = %s\n" % (die, core))
    lines = ["# Written by flow/floorplan.py"]
    for key in ["die", "core", "macros", "keepouts", "pins", "fixed_pins"]:
        lines.append("set ::floorplan_%s %s" % (key, tcl_value(plan[key])))
    lines.append("set ::floorplan_partial_keepouts %s" % tcl_value(plan.get("partial_keepouts", [])))
    lines.append("set ::floorplan_partial_density %s" % tcl_value(plan.get("partial_density", 1.0)))
    (folder / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    (folder / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["probe", "top"])
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    plan = probe_plan() if args.level == "probe" else top_plan()
    write(plan, args.folder)
    for key, value in plan["projection"].items():
        print("%s: %s" % (key, value))
    print("die %s, core %s" % (plan["die"], plan["core"]))


if __name__ == "__main__":
    main()
