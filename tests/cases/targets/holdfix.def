# Written by make_cases.py
VERSION 5.8 ;
DESIGN holdfix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 12000 ) ;
COMPONENTS 33 ;
    - u_logic0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - u_logic1 sg13g2_nand2_1 + PLACED ( 2000 0 ) N ;
    - u_logic2 sg13g2_nand2_1 + PLACED ( 4000 0 ) N ;
    - u_logic3 sg13g2_nand2_1 + PLACED ( 6000 0 ) N ;
    - u_logic4 sg13g2_nand2_1 + PLACED ( 8000 0 ) N ;
    - u_logic5 sg13g2_nand2_1 + PLACED ( 10000 0 ) N ;
    - u_logic6 sg13g2_nand2_1 + PLACED ( 12000 0 ) N ;
    - u_logic7 sg13g2_nand2_1 + PLACED ( 14000 0 ) N ;
    - u_logic8 sg13g2_nand2_1 + PLACED ( 16000 0 ) N ;
    - u_logic9 sg13g2_nand2_1 + PLACED ( 18000 0 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 0 3780 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 2000 3780 ) N ;
    - rebuffer7 sg13g2_dlygate4sd3_1 + PLACED ( 4000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 0 7560 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 960 7560 ) N ;
    - FILLER_0_2 sg13g2_fill_2 + PLACED ( 1920 7560 ) N ;
    - FILLER_0_3 sg13g2_fill_2 + PLACED ( 2880 7560 ) N ;
    - FILLER_0_4 sg13g2_fill_2 + PLACED ( 3840 7560 ) N ;
    - FILLER_0_5 sg13g2_fill_2 + PLACED ( 4800 7560 ) N ;
    - FILLER_0_6 sg13g2_fill_2 + PLACED ( 5760 7560 ) N ;
    - FILLER_0_7 sg13g2_fill_2 + PLACED ( 6720 7560 ) N ;
    - FILLER_0_8 sg13g2_fill_2 + PLACED ( 7680 7560 ) N ;
    - FILLER_0_9 sg13g2_fill_2 + PLACED ( 8640 7560 ) N ;
    - FILLER_0_10 sg13g2_fill_2 + PLACED ( 9600 7560 ) N ;
    - FILLER_0_11 sg13g2_fill_2 + PLACED ( 10560 7560 ) N ;
    - FILLER_0_12 sg13g2_fill_2 + PLACED ( 11520 7560 ) N ;
    - FILLER_0_13 sg13g2_fill_2 + PLACED ( 12480 7560 ) N ;
    - FILLER_0_14 sg13g2_fill_2 + PLACED ( 13440 7560 ) N ;
    - FILLER_0_15 sg13g2_fill_2 + PLACED ( 14400 7560 ) N ;
    - FILLER_0_16 sg13g2_fill_2 + PLACED ( 15360 7560 ) N ;
    - FILLER_0_17 sg13g2_fill_2 + PLACED ( 16320 7560 ) N ;
    - FILLER_0_18 sg13g2_fill_2 + PLACED ( 17280 7560 ) N ;
    - FILLER_0_19 sg13g2_fill_2 + PLACED ( 18240 7560 ) N ;
END COMPONENTS
END DESIGN
