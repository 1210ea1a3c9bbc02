#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent


def write_def(name, design, die, rows):
    text = ["# Written by make_cases.py", "VERSION 5.8 ;", "DESIGN %s ;" % design,
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % die,
            "COMPONENTS %d ;" % len(rows)] + rows + ["END COMPONENTS", "END DESIGN"]
    (HERE / name).write_text("\n".join(text) + "\n")


# HOLD-FIX
# Ten logic cells, two hold buffers, a delay cell under another name and fill
rows = ["    - u_logic%d sg13g2_nand2_1 + PLACED ( %d 0 ) N ;" % (i, 2000 * i) for i in range(10)]
rows += ["    - hold1 sg13g2_buf_1 + PLACED ( 0 3780 ) N ;",
         "    - hold2 sg13g2_buf_1 + PLACED ( 2000 3780 ) N ;",
         "    - rebuffer7 sg13g2_dlygate4sd3_1 + PLACED ( 4000 3780 ) N ;"]
rows += ["    - FILLER_0_%d sg13g2_fill_2 + PLACED ( %d 7560 ) N ;" % (i, 960 * i) for i in range(20)]
write_def("holdfix.def", "holdfix_case", (30000, 12000), rows)

# UTILIZATION
# Twelve wide cells in a 100 x 50 um core with one SRAM inside its halo
rows = ["    - u_sram sram_small + FIXED ( 70000 5000 ) N ;"]
rows += ["    - u_wide%d sg13g2_wide_1 + PLACED ( 0 %d ) N ;" % (i, 3780 * i) for i in range(12)]
rows += ["    - FILLER_12_%d sg13g2_fill_2 + PLACED ( %d 45360 ) N ;" % (i, 960 * i) for i in range(10)]
write_def("utilization.def", "utilization_case", (100000, 50000), rows)

# Ten wide cells alone, and then with 21 small ones
rows = ["    - u_sram sram_small + FIXED ( 70000 5000 ) N ;"]
rows += ["    - u_wide%d sg13g2_wide_1 + PLACED ( 0 %d ) N ;" % (i, 3780 * i) for i in range(10)]
write_def("utilization_low.def", "utilization_case", (100000, 50000), rows)
rows += ["    - u_logic%d sg13g2_nand2_1 + PLACED ( %d 37800 ) N ;" % (i, 2000 * i) for i in range(21)]
write_def("utilization_inside.def", "utilization_case", (100000, 50000), rows)

# CHANNELS
# Three partitions, 30 um and then 20 um apart
rows = ["    - u_probe0 part_small + FIXED ( 10000 10000 ) N ;",
        "    - u_probe1 part_small + FIXED ( 70000 10000 ) N ;",
        "    - u_probe2 part_small + FIXED ( 120000 10000 ) N ;",
        "    - u_buffer sg13g2_buf_1 + PLACED ( 160000 30000 ) N ;"]
write_def("channels.def", "channel_case", (200000, 80000), rows)


# CLOCKS
# Func sessions of two partitions at three corners. The match case has
# clk_link's latest sink 0.45 ns ahead of clk_core's at slow while the means
# stay close. The lag case has clk_adc pins that lag too little or too much.
def write_session(name, corner, link_late, lags):
    arrivals = [("clk_core", "rise", "u_fit.word_reg/CLK", 2.90, 3.00, "sg13g2_sdfrbpq_1", "flop"),
                ("clk_core", "rise", "u_matrix0.u_sram/A_CLK", 2.90, 3.00, "RM_IHPSG13_1P_256x64_c2_bm_bist", "sram"),
                ("clk_core", "rise", "u_probe0/u_cic.delay1_reg/CLK", 2.92, 3.02, "sg13g2_sdfrbpq_1", "flop"),
                ("clk_core", "rise", "u_probe1/u_ring.word_reg/CLK", 3.15, 3.35, "sg13g2_sdfrbpq_1", "flop"),
                ("clk_adc", "rise", "u_probe0/u_ring.write_pointer_reg/CLK", 3.00, 3.20, "sg13g2_sdfrbpq_1", "flop"),
                ("clk_adc", "fall", "g_group_0.u_rank.word_reg/CLK", 3.00, 3.20, "sg13g2_sdfrbpq_1", "flop"),
                ("clk_link", "rise", "u_stream.coef_valid_reg/CLK", link_late - 0.10, link_late, "sg13g2_sdfrbpq_1",
                 "flop"),
                ("clk_link", "rise", "u_stream.coef_data_reg/CLK", 2.78, 2.88, "sg13g2_sdfrbpq_1", "flop")]
    lines = ["mode func", "corner %s" % corner, "annotation 0 0 0", "instance u_probe0", "instance u_probe1",
             "parasitics top top.spef", "parasitics u_probe0 fcp_probe.spef", "parasitics u_probe1 fcp_probe.spef"]
    lines += ["arrival %s %s %s %.5f %.5f %s %s" % row for row in arrivals]
    for instance, core, lag in zip(["u_probe0", "u_probe1"], [2.00, 2.02], lags):
        lines.append("pin_arrival clk_core %s/clk_core %.5f %.5f" % (instance, core - 0.20, core))
        lines.append("pin_arrival clk_adc %s/clk_adc %.5f %.5f" % (instance, core - 0.20 + lag, core + lag))
    (HERE / name).write_text("\n".join(lines + ["end"]) + "\n")


LAGS = {"slow": (0.11, 0.12), "typ": (0.08, 0.08), "fast": (0.06, 0.06)}
for corner in LAGS:
    write_session("clocks_match_%s.txt" % corner, corner, 2.90 if corner == "slow" else 3.10, LAGS[corner])
write_session("clocks_lag_slow.txt", "slow", 3.10, (0.06, 0.35))
write_session("clocks_lag_typ.txt", "typ", 3.10, (0.045, 0.08))
write_session("clocks_lag_fast.txt", "fast", 3.10, (0.06, 0.04))

# A pin line without its early arrival
text = (HERE / "clocks_match_typ.txt").read_text()
(HERE / "clocks_bad_pin.txt").write_text(text.replace("u_probe1/clk_adc 1.90000 2.10000", "u_probe1/clk_adc 2.10000"))
