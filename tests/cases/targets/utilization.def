# Written by make_cases.py
VERSION 5.8 ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 23 ;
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
    - u_wide10 sg13g2_wide_1 + PLACED ( 0 37800 ) N ;
    - u_wide11 sg13g2_wide_1 + PLACED ( 0 41580 ) N ;
    - FILLER_12_0 sg13g2_fill_2 + PLACED ( 0 45360 ) N ;
    - FILLER_12_1 sg13g2_fill_2 + PLACED ( 960 45360 ) N ;
    - FILLER_12_2 sg13g2_fill_2 + PLACED ( 1920 45360 ) N ;
    - FILLER_12_3 sg13g2_fill_2 + PLACED ( 2880 45360 ) N ;
    - FILLER_12_4 sg13g2_fill_2 + PLACED ( 3840 45360 ) N ;
    - FILLER_12_5 sg13g2_fill_2 + PLACED ( 4800 45360 ) N ;
    - FILLER_12_6 sg13g2_fill_2 + PLACED ( 5760 45360 ) N ;
    - FILLER_12_7 sg13g2_fill_2 + PLACED ( 6720 45360 ) N ;
    - FILLER_12_8 sg13g2_fill_2 + PLACED ( 7680 45360 ) N ;
    - FILLER_12_9 sg13g2_fill_2 + PLACED ( 8640 45360 ) N ;
END COMPONENTS
END DESIGN
