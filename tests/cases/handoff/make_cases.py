#!/usr/bin/env python3
import shutil
import struct
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# GOOD LEVEL
# tiny/ holds the text views of a small level with two clocks. Its GDS is
# drawn here at test time, so that no binary file is committed. Each bad
# case is a copy of the good level with one or a few faults put in.


# GDSII STREAM
# A few records are enough for the check, which reads the header, the
# structure names, the placements in the top and the end of the library.
def record(kind, data=b""):
    return struct.pack(">HH", len(data) + 4, kind) + data


def name(kind, text):
    data = text.encode("ascii")
    return record(kind, data + b"\0" * (len(data) % 2))


def real8(value):
    """GDSII eight-byte real: sign, excess-64 exponent of 16, 56-bit mantissa."""
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | int(value * (1 << 56)))


def boundary(layer, datatype, x0, y0, x1, y1):
    points = [x0, y0, x1, y0, x1, y1, x0, y1, x0, y0]
    return (record(0x0800) + record(0x0D02, struct.pack(">h", layer)) + record(0x0E02, struct.pack(">h", datatype))
            + record(0x1003, struct.pack(">10i", *points)) + record(0x1100))


def structure(title, body):
    return record(0x0502, struct.pack(">12h", *[2026, 1, 1, 0, 0, 0] * 2)) + name(0x0606, title) + body + record(0x0700)


def place(cell, x, y):
    return record(0x0A00) + name(0x1206, cell) + record(0x1003, struct.pack(">2i", x, y)) + record(0x1100)


def place_row(cell, x, y, columns, pitch):
    return (record(0x0B00) + name(0x1206, cell) + record(0x1302, struct.pack(">2h", columns, 1))
            + record(0x1003, struct.pack(">6i", x, y, x + columns * pitch, y, x, y + 3780)) + record(0x1100))


# The top places the cells of tiny_lvs.v, a fill cell that no netlist holds
# and a via structure as the GDS merge writes one. The flops are an AREF of
# four columns.
CELL_WIDTHS = {"sg13g2_dfrbp_1": 8160, "sg13g2_xor2_1": 3360, "sg13g2_mux2_1": 4320, "sg13g2_and2_1": 2400,
               "sg13g2_or2_1": 2400, "sg13g2_antennanp": 960, "sg13g2_fill_2": 960}


def draw_gds(path, top):
    cells = b"".join(structure(cell, boundary(8, 0, 0, 0, width, 3780)) for cell, width in CELL_WIDTHS.items())
    cells += structure("VIA_Via1_YY", boundary(19, 0, -95, -95, 95, 95))
    body = boundary(189, 4, 0, 0, 40000, 30240) + place_row("sg13g2_dfrbp_1", 2000, 7560, 4, 9000)
    for index, cell in enumerate(["sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_and2_1", "sg13g2_or2_1"]):
        body += place(cell, 2000 + 9000 * index, 15120)
    body += place("sg13g2_antennanp", 2000, 18900) + place("sg13g2_antennanp", 3000, 18900)
    body += place("sg13g2_fill_2", 4000, 18900) + place("VIA_Via1_YY", 5500, 16000)
    stream = (record(0x0002, struct.pack(">h", 600)) + record(0x0102, struct.pack(">12h", *[2026, 1, 1, 0, 0, 0] * 2))
              + name(0x0206, "handoff_case") + record(0x0305, real8(0.001) + real8(1e-9))
              + cells + structure(top, body) + record(0x0400))
    Path(path).write_bytes(stream)


def copy(name):
    folder = OUT / "bad" / name
    shutil.copytree(OUT / "good", folder)
    return folder


def edit(folder, file, old, new):
    path = folder / file
    text = path.read_text()
    if old not in text:
        sys.exit("make_cases: %s has no %r" % (path, old))
    path.write_text(text.replace(old, new, 1))


OUT = Path(sys.argv[1])
shutil.copytree(HERE / "tiny", OUT / "good")
draw_gds(OUT / "good" / "tiny.gds", "tiny")

# VIEWS
(copy("no_sdc") / "tiny_shift.sdc").unlink()
(copy("empty_sdc") / "tiny_func.sdc").write_text("")
folder = copy("test_mode_sdc")
shutil.copy(folder / "tiny_capture.sdc", folder / "tiny_test.sdc")
folder = copy("other_corner")
shutil.copy(folder / "tiny_slow.lib", folder / "tiny_ss.lib")

# NETLIST
edit(copy("other_module"), "tiny.v", "module tiny (", "module tiny_core (")

# LIBERTY
edit(copy("lib_unknown_pin"), "tiny_fast.lib", '      pin("din[3]") {',
     '      pin("din[4]") {\n        direction : input;\n      }\n      pin("din[3]") {')
edit(copy("lib_false_clock"), "tiny_typ.lib", 'pin("scan_en") {\n      direction : input;\n',
     'pin("scan_en") {\n      direction : input;\n      clock : true;\n')
folder = copy("lib_corners")
edit(folder, "tiny_slow.lib", 'pin("clk_b") {\n      direction : input;\n      clock : true;\n',
     'pin("clk_b") {\n      direction : input;\n')
edit(folder, "tiny_slow.lib", "nom_temperature : 125.0;", "nom_temperature : 85.0;")
edit(folder, "tiny_fast.lib", "nom_voltage : 1.32;", "nom_voltage : 1.20;")
edit(folder, "tiny_typ.lib", "library (tiny_typ) {", "library (tiny_typical) {")
edit(folder, "tiny_typ.lib", "  cell (\"tiny\") {", "  cell (\"tiny_spare\") {\n  }\n  cell (\"tiny\") {")

# CONSTRAINTS
edit(copy("sdc_unknown_clock"), "tiny_shift.sdc", "set_timing_derate -early",
     "create_generated_clock -name clk_div -source [get_ports {clk_a}] -divide_by 2"
     " [get_pins {u_core.count[0]$_DFF_PN0_/Q}]\nset_timing_derate -early")
edit(copy("sdc_unknown_port"), "tiny_capture.sdc", "set_load -pin_load 0.0200 [get_ports {dout[1]}]",
     "set_load -pin_load 0.0200 [get_ports {dout[2]}]")
edit(copy("sdc_shift_case"), "tiny_capture.sdc", "set_case_analysis 0 [get_ports {scan_en}]",
     "set_case_analysis 1 [get_ports {scan_en}]")
folder = copy("sdc_names")
edit(folder, "tiny_func.sdc", "[get_pins {u_sync.stage2$_DFF_PN0_/D}]", "[get_pins {u_sync.stage2$_DFF_PN0_/Q_N}]")
edit(folder, "tiny_func.sdc", "[get_cells {u_core.count[1]$_DFF_PN0_}]", "[get_cells {u_core.count[2]$_DFF_PN0_}]")
edit(folder, "tiny_shift.sdc", "create_clock -name clk_b -period 40.0000 [get_ports {clk_b}]\n", "")
edit(folder, "tiny_capture.sdc", "[get_clocks {clk_b}] -add_delay [get_ports {din[2]}]",
     "[get_clocks {clk_c}] -add_delay [get_ports {din[2]}]")

# PARASITICS
edit(copy("spef_unit"), "tiny_rcmin.spef", "*C_UNIT 0.88 PF", "*C_UNIT 1 PF")
folder = copy("spef_header_ports")
edit(folder, "tiny_rctyp.spef", '*DESIGN "tiny"', '*DESIGN "tiny_core"')
edit(folder, "tiny_rcmax.spef", "scan_out O\n", "")

# ABSTRACT AND PIN ORDER
edit(copy("lef_supply"), "tiny.lef", "USE GROUND ;", "USE SIGNAL ;")
edit(copy("lef_other_macro"), "tiny.lef", "MACRO tiny\n", "MACRO tiny_core\n")
folder = copy("pin_order")
edit(folder, "tiny_pins.csv", "west,3,test_mode,input,Metal3,", "top,3,test_mode,input,Metal6,")
edit(folder, "tiny_pins.csv", "south,1,dout[0],output,", "south,1,dout[0],input,")
edit(folder, "tiny_pins.csv", "west,2,scan_in,input,Metal3,0.360,12.000\n",
     "west,2,scan_in,input,Metal3,0.360,12.000\nwest,3,scan_in,input,Metal3,0.360,14.000\n")

# LVS NETLIST
(copy("lvs_missing") / "tiny_lvs.v").unlink()
edit(copy("lvs_no_antenna"), "tiny_lvs.v", " sg13g2_antennanp ANTENNA_1 (.A(din[0]),\n    .VDD(VDD),\n    .VSS(VSS));\n"
     " sg13g2_antennanp ANTENNA_2 (.A(scan_in),\n    .VDD(VDD),\n    .VSS(VSS));\n", "")
edit(copy("lvs_fill"), "tiny_lvs.v", "endmodule", " sg13g2_fill_2 FILLER_0_0 (.VDD(VDD),\n    .VSS(VSS));\nendmodule")
folder = copy("lvs_supply_pins")
edit(folder, "tiny.v", "    dout);", "    dout,\n    VDD);")
edit(folder, "tiny.v", " input test_mode;\n", " input test_mode;\n inout VDD;\n")
edit(folder, "tiny_lvs.v", "    VSS,\n", "")
edit(folder, "tiny_lvs.v", " inout VSS;\n", "")
edit(folder, "tiny_lvs.v", " input [3:0] din;", " input [2:0] din;")
edit(copy("netlist_fill"), "tiny.v", "endmodule", " sg13g2_fill_1 FILLER_0_0 ();\nendmodule")

# GDS
draw_gds(copy("gds_other_top") / "tiny.gds", "tiny_old")
# The cut falls inside the top structure, among its placements.
path = copy("gds_cut") / "tiny.gds"
path.write_bytes(path.read_bytes()[:path.stat().st_size - 64])
(copy("gds_text") / "tiny.gds").write_text("tiny\n")

# TEST MODES BY CORNER
# window/ holds the test modes' constraints once a corner, each with that
# corner's clock-pin window between the two clocks. window_bad/ carries the
# slow corner's window in its fast files.
WINDOW_HOLD = {"slow": "0.3500", "typ": "0.2500", "fast": "0.2000"}


def window_level(name, wrong_corner=None):
    folder = OUT / name
    shutil.copytree(OUT / "good", folder)
    for mode in ("shift", "capture"):
        base = folder / ("tiny_%s.sdc" % mode)
        text = base.read_text()
        for corner, value in WINDOW_HOLD.items():
            if corner == wrong_corner:
                value = WINDOW_HOLD["slow"]
            lines = ["set_clock_uncertainty -from [get_clocks {%s}] -to [get_clocks {%s}] -hold %s" % (a, b, value)
                     for a, b in (("clk_a", "clk_b"), ("clk_b", "clk_a"))]
            (folder / ("tiny_%s_%s.sdc" % (mode, corner))).write_text(text + "\n".join(lines) + "\n")
        base.unlink()


window_level("window")
window_level("window_bad", wrong_corner="fast")
