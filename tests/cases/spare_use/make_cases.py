#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 2000
ROW = 4.0

# CELLS
SIZES = {
    "sg13g2_sdfrbpq_1": 16.0, "sg13g2_mux2_1": 5.0, "sg13g2_nand2_1": 2.0, "sg13g2_nor2_1": 2.0,
    "sg13g2_inv_1": 1.5, "sg13g2_xor2_1": 4.0, "sg13g2_a21oi_1": 2.5, "sg13g2_o21ai_1": 2.5,
    "sg13g2_buf_4": 4.0, "sg13g2_dlygate4sd3_1": 4.5, "sg13g2_tiehi": 2.0, "sg13g2_tielo": 2.0,
    "sg13g2_buf_1": 2.0, "sg13g2_and2_1": 3.0, "sg13g2_or2_1": 3.0,
}

# SPARE CLUSTER
# Rows from south to north and the tie of each spare input, as the flow
# places and ties them.
SPARE_ROWS = [
    [("flop_0", "sg13g2_sdfrbpq_1"), ("tiehi_0", "sg13g2_tiehi"), ("tielo_0", "sg13g2_tielo")],
    [("flop_1", "sg13g2_sdfrbpq_1"), ("tielo_1", "sg13g2_tielo"), ("tielo_2", "sg13g2_tielo")],
    [("mux_0", "sg13g2_mux2_1"), ("mux_1", "sg13g2_mux2_1"), ("xor_0", "sg13g2_xor2_1"),
     ("buf_0", "sg13g2_buf_4"), ("tielo_3", "sg13g2_tielo")],
    [("nand_0", "sg13g2_nand2_1"), ("nand_1", "sg13g2_nand2_1"), ("nor_0", "sg13g2_nor2_1"),
     ("nor_1", "sg13g2_nor2_1"), ("inv_0", "sg13g2_inv_1"), ("inv_1", "sg13g2_inv_1"),
     ("aoi_0", "sg13g2_a21oi_1"), ("oai_0", "sg13g2_o21ai_1"), ("delay_0", "sg13g2_dlygate4sd3_1")],
]
SPARE_TIES = {
    ("tielo_0", "L_LO"): "flop_0/D flop_1/D mux_0/A0 mux_0/A1 mux_0/S mux_1/A0 mux_1/A1",
    ("tielo_1", "L_LO"): "mux_1/S nand_0/A nand_0/B nand_1/A nand_1/B nor_0/A nor_0/B",
    ("tielo_2", "L_LO"): "nor_1/A nor_1/B inv_0/A inv_1/A xor_0/A xor_0/B aoi_0/A1",
    ("tielo_3", "L_LO"): "aoi_0/A2 aoi_0/B1 oai_0/A1 oai_0/A2 oai_0/B1 buf_0/A delay_0/A",
    ("tiehi_0", "L_HI"): "flop_0/RESET_B flop_1/RESET_B",
}
CLUSTERS = {"0": (10.0, 8.0), "1": (80.0, 40.0)}

# LOGIC
COUNT_0 = r"u_core.count\[0\]"
COUNT_1 = r"u_core.count\[1\]"
LOGIC = [
    ("clkbuf_0", "sg13g2_buf_4", 50.0, 28.0, "N"),
    ("se_buf", "sg13g2_buf_1", 56.0, 28.0, "N"),
    ("rst_buf", "sg13g2_buf_1", 60.0, 28.0, "N"),
    (COUNT_0 + "$_DFF_PN0_", "sg13g2_sdfrbpq_1", 36.0, 16.0, "N"),
    (COUNT_1 + "$_DFF_PN0_", "sg13g2_sdfrbpq_1", 36.0, 20.0, "FS"),
    ("u_core.flag$_DFF_PN0_", "sg13g2_sdfrbpq_1", 60.0, 44.0, "N"),
    ("_10_", "sg13g2_and2_1", 30.0, 12.0, "N"),
    ("_11_", "sg13g2_or2_1", 56.0, 20.0, "FS"),
    ("_12_", "sg13g2_inv_1", 66.0, 44.0, "N"),
    ("FILLER_0_1", "sg13g2_fill_2", 0.0, 0.0, "N"),
]
FLOPS = [COUNT_0 + "$_DFF_PN0_", COUNT_1 + "$_DFF_PN0_", "u_core.flag$_DFF_PN0_"]
SPARE_FLOPS = ["spare_0_flop_0", "spare_0_flop_1", "spare_1_flop_0", "spare_1_flop_1"]
PORTS = [("clk", "INPUT", 0.0, 30.0), ("scan_en", "INPUT", 0.0, 34.0), ("rst_n", "INPUT", 0.0, 38.0),
         ("scan_in", "INPUT", 0.0, 42.0), ("scan_out", "OUTPUT", 120.0, 30.0), ("flag_out", "OUTPUT", 120.0, 34.0)]
ROUTED = {
    COUNT_0: ["+ ROUTED Metal2 ( 74000 36000 ) ( * 28000 )", "NEW Metal3 ( 74000 28000 ) ( 62000 * )",
              "NEW Metal1 ( 62000 28000 ) Via1_YY ;"],
    "clk_core": ["+ ROUTED Metal4 ( 102000 60000 ) ( 76000 * )", "NEW Metal4 ( 76000 60000 ) ( * 36000 ) ;"],
}


def units(value):
    return round(value * UNITS)


def components():
    cells = []
    for cluster, (x0, y0) in CLUSTERS.items():
        for row, members in enumerate(SPARE_ROWS):
            x = x0
            for role, master in members:
                cells.append(("spare_%s_%s" % (cluster, role), master, x, y0 + ROW * row, "N" if row % 2 == 0 else "FS",
                              "FIXED"))
                x += SIZES[master]
    cells += [(name, master, x, y, orient, "PLACED") for name, master, x, y, orient in LOGIC]
    return cells


def base_nets():
    nets = {
        "clk": [("PIN", "clk"), ("clkbuf_0", "A")],
        "clk_core": [("clkbuf_0", "X")] + [(f, "CLK") for f in FLOPS + SPARE_FLOPS],
        "scan_en": [("PIN", "scan_en"), ("se_buf", "A")],
        "se": [("se_buf", "X")] + [(f, "SCE") for f in FLOPS + SPARE_FLOPS],
        "rst_n": [("PIN", "rst_n"), ("rst_buf", "A")],
        "rst": [("rst_buf", "X")] + [(f, "RESET_B") for f in FLOPS],
        "scan_in": [("PIN", "scan_in"), (FLOPS[0], "SCD")],
        COUNT_0: [(FLOPS[0], "Q"), ("_10_", "A"), ("_11_", "A"), (FLOPS[1], "SCD")],
        COUNT_1: [(FLOPS[1], "Q"), ("_10_", "B"), ("_11_", "B"), (FLOPS[2], "SCD")],
        "u_core.flag": [(FLOPS[2], "Q"), ("_12_", "A"), ("PIN", "flag_out"), (SPARE_FLOPS[0], "SCD")],
        "_00_": [("_10_", "X"), (FLOPS[0], "D")],
        "_01_": [("_11_", "X"), (FLOPS[1], "D")],
        "_02_": [("_12_", "Y"), (FLOPS[2], "D")],
    }
    for flop, after in zip(SPARE_FLOPS, SPARE_FLOPS[1:] + ["PIN"]):
        nets[flop + "_q"] = [(flop, "Q"), ("PIN", "scan_out") if after == "PIN" else (after, "SCD")]
    for cluster in CLUSTERS:
        for (tie, output), loads in SPARE_TIES.items():
            nets["spare_%s_%s_net" % (cluster, tie)] = [("spare_%s_%s" % (cluster, tie), output)] + [
                tuple(("spare_%s_%s" % (cluster, load)).split("/")) for load in loads.split()]
    return nets


# ECO
# The good fix registers the nand of the two counter bits in a spare flop:
# spare_0_nand_0 and spare_0_inv_0 make the and, which also takes over the
# and gate's B input, and the spare flop's Q takes over the or gate's B.
def good_nets():
    nets = base_nets()

    def move(pin, net):
        for pins in nets.values():
            if pin in pins:
                pins.remove(pin)
        nets.setdefault(net, []).append(pin)

    move(("spare_0_nand_0", "A"), COUNT_0)
    move(("spare_0_nand_0", "B"), COUNT_1)
    nets["eco_nand"] = [("spare_0_nand_0", "Y")]
    move(("spare_0_inv_0", "A"), "eco_nand")
    nets["eco_and"] = [("spare_0_inv_0", "Y")]
    move(("spare_0_flop_0", "D"), "eco_and")
    move(("_10_", "B"), "eco_and")
    move(("_11_", "B"), "spare_0_flop_0_q")
    return nets


# The bad fix moves an unused spare, adds a cell and leaves the nand's B
# input on no net.
def bad_case():
    cells = []
    for cell in components():
        if cell[0] == "spare_1_nor_0":
            cell = cell[:2] + (cell[2] + 0.5,) + cell[3:]
        cells.append(cell)
    cells.append(("eco_buf_0", "sg13g2_buf_1", 70.0, 20.0, "N", "PLACED"))
    nets = good_nets()
    nets[COUNT_1].remove(("spare_0_nand_0", "B"))
    return cells, nets


# WRITERS
def write_def(path, cells, nets):
    lines = ["# Written by tests/cases/spare_use/make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN case_top ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (units(120), units(60)),
             "COMPONENTS %d ;" % len(cells)]
    for name, master, x, y, orient, status in cells:
        source = " + SOURCE DIST" if name.startswith("FILLER") else ""
        lines.append("    - %s %s%s + %s ( %d %d ) %s ;" % (name, master, source, status, units(x), units(y), orient))
    lines += ["END COMPONENTS", "PINS %d ;" % len(PORTS)]
    for name, direction, x, y in PORTS:
        lines += ["    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction),
                  "      + PORT", "        + LAYER Metal3 ( -140 -140 ) ( 140 140 )",
                  "        + PLACED ( %d %d ) N ;" % (units(x), units(y))]
    lines += ["END PINS", "SPECIALNETS 2 ;",
              "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED Metal1 620 + SHAPE FOLLOWPIN ( 0 0 ) ( %d 0 ) ;" % units(120),
              "    - VSS ( * VSS ) + USE GROUND",
              "      + ROUTED Metal1 620 + SHAPE FOLLOWPIN ( 0 %d ) ( %d * ) ;" % (units(ROW), units(120)),
              "END SPECIALNETS", "NETS %d ;" % len(nets)]
    for name, pins in nets.items():
        connections = ["( %s %s )" % pin for pin in pins]
        # long pin lists run on over several lines, as the router writes them
        head = ["    - %s %s" % (name, " ".join(connections[:4]))]
        for start in range(4, len(connections), 4):
            head.append("      " + " ".join(connections[start:start + 4]))
        use = " + USE CLOCK" if name == "clk_core" else " + USE SIGNAL"
        if name in ROUTED:
            lines += head[:-1] + [head[-1] + use] + ["      " + part for part in ROUTED[name]]
        else:
            lines += head[:-1] + [head[-1] + use + " ;"]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_lef(path):
    lines = ["# Written by tests/cases/spare_use/make_cases.py", "VERSION 5.8 ;", ""]
    for master, width in SIZES.items():
        lines += ["MACRO %s" % master, "  CLASS CORE ;", "  SIZE %g BY %g ;" % (width, ROW), "END %s" % master, ""]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def main():
    write_def(HERE / "base.def", components(), base_nets())
    write_def(HERE / "good.def", components(), good_nets())
    write_def(HERE / "bad.def", *bad_case())
    write_lef(HERE / "cells.lef")


if __name__ == "__main__":
    main()
