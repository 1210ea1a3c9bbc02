# Written by make_cases.py
VERSION 5.8 ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 32 ;
    - u_sram sram_small + FIXED ( 70000 5000 ) N ;
    - u_wide0 sg13g2_wide_1 + PLACED ( 0 0 ) N ;
    - u_wide1 sg13g2_wide_1 + PLACED ( 0 3780 ) N ;
    - u_wide2 sg13g2_wide_1 + PLACED ( 0 7560 ) N ;
    - u_wide3 sg13g2_wide_1 + PLACED ( 0 11340 ) N ;
    - u_wide4 sg13g2_wide_1 + PLACED ( 0 15120 ) N ;
    - u_wide5 sg13g2_wide_1 + PLACED ( 0 18900 ) N ;
    - u_wide6 sg13g2_wide_1 + PLACED ( 0 22680 ) N ;
    - u_wide7 sg13g2_wide_1 + PLACED ( 0 26460 ) N ;
    - u_wide8 sg13g2_wide_1 + PLACED ( 0 30240 ) N ;
    - u_wide9 sg13g2_wide_1 + PLACED ( 0 34020 ) N ;
    - u_logic0 sg13g2_nand2_1 + PLACED ( 0 37800 ) N ;
    - u_logic1 sg13g2_nand2_1 + PLACED ( 2000 37800 ) N ;
    - u_logic2 sg13g2_nand2_1 + PLACED ( 4000 37800 ) N ;
    - u_logic3 sg13g2_nand2_1 + PLACED ( 6000 37800 ) N ;
    - u_logic4 sg13g2_nand2_1 + PLACED ( 8000 37800 ) N ;
    - u_logic5 sg13g2_nand2_1 + PLACED ( 10000 37800 ) N ;
    - u_logic6 sg13g2_nand2_1 + PLACED ( 12000 37800 ) N ;
    - u_logic7 sg13g2_nand2_1 + PLACED ( 14000 37800 ) N ;
    - u_logic8 sg13g2_nand2_1 + PLACED ( 16000 37800 ) N ;
    - u_logic9 sg13g2_nand2_1 + PLACED ( 18000 37800 ) N ;
    - u_logic10 sg13g2_nand2_1 + PLACED ( 20000 37800 ) N ;
    - u_logic11 sg13g2_nand2_1 + PLACED ( 22000 37800 ) N ;
    - u_logic12 sg13g2_nand2_1 + PLACED ( 24000 37800 ) N ;
    - u_logic13 sg13g2_nand2_1 + PLACED ( 26000 37800 ) N ;
    - u_logic14 sg13g2_nand2_1 + PLACED ( 28000 37800 ) N ;
    - u_logic15 sg13g2_nand2_1 + PLACED ( 30000 37800 ) N ;
    - u_logic16 sg13g2_nand2_1 + PLACED ( 32000 37800 ) N ;
    - u_logic17 sg13g2_nand2_1 + PLACED ( 34000 37800 ) N ;
    - u_logic18 sg13g2_nand2_1 + PLACED ( 36000 37800 ) N ;
    - u_logic19 sg13g2_nand2_1 + PLACED ( 38000 37800 ) N ;
    - u_logic20 sg13g2_nand2_1 + PLACED ( 40000 37800 ) N ;
END COMPONENTS
END DESIGN
