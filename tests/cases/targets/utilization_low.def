# Written by make_cases.py
VERSION 5.8 ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 11 ;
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
END COMPONENTS
END DESIGN
