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

# CHANNELS
# Three partitions, 30 um and then 20 um apart
rows = ["    - u_probe0 part_small + FIXED ( 10000 10000 ) N ;",
        "    - u_probe1 part_small + FIXED ( 70000 10000 ) N ;",
        "    - u_probe2 part_small + FIXED ( 120000 10000 ) N ;",
        "    - u_buffer sg13g2_buf_1 + PLACED ( 160000 30000 ) N ;"]
write_def("channels.def", "channel_case", (200000, 80000), rows)
