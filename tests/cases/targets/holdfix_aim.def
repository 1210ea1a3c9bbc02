VERSION 5.8 ;
DESIGN holdfix_aim_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 50 ;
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
    - u_logic10 sg13g2_nand2_1 + PLACED ( 0 3780 ) N ;
    - u_logic11 sg13g2_nand2_1 + PLACED ( 2000 3780 ) N ;
    - u_logic12 sg13g2_nand2_1 + PLACED ( 4000 3780 ) N ;
    - u_logic13 sg13g2_nand2_1 + PLACED ( 6000 3780 ) N ;
    - u_logic14 sg13g2_nand2_1 + PLACED ( 8000 3780 ) N ;
    - u_logic15 sg13g2_nand2_1 + PLACED ( 10000 3780 ) N ;
    - u_logic16 sg13g2_nand2_1 + PLACED ( 12000 3780 ) N ;
    - u_logic17 sg13g2_nand2_1 + PLACED ( 14000 3780 ) N ;
    - u_logic18 sg13g2_nand2_1 + PLACED ( 16000 3780 ) N ;
    - u_logic19 sg13g2_nand2_1 + PLACED ( 18000 3780 ) N ;
    - u_logic20 sg13g2_nand2_1 + PLACED ( 0 7560 ) N ;
    - u_logic21 sg13g2_nand2_1 + PLACED ( 2000 7560 ) N ;
    - u_logic22 sg13g2_nand2_1 + PLACED ( 4000 7560 ) N ;
    - u_logic23 sg13g2_nand2_1 + PLACED ( 6000 7560 ) N ;
    - u_logic24 sg13g2_nand2_1 + PLACED ( 8000 7560 ) N ;
    - u_logic25 sg13g2_nand2_1 + PLACED ( 10000 7560 ) N ;
    - u_logic26 sg13g2_nand2_1 + PLACED ( 12000 7560 ) N ;
    - u_logic27 sg13g2_nand2_1 + PLACED ( 14000 7560 ) N ;
    - u_logic28 sg13g2_nand2_1 + PLACED ( 16000 7560 ) N ;
    - u_logic29 sg13g2_nand2_1 + PLACED ( 18000 7560 ) N ;
    - u_logic30 sg13g2_nand2_1 + PLACED ( 0 11340 ) N ;
    - u_logic31 sg13g2_nand2_1 + PLACED ( 2000 11340 ) N ;
    - u_logic32 sg13g2_nand2_1 + PLACED ( 4000 11340 ) N ;
    - u_logic33 sg13g2_nand2_1 + PLACED ( 6000 11340 ) N ;
    - u_logic34 sg13g2_nand2_1 + PLACED ( 8000 11340 ) N ;
    - u_logic35 sg13g2_nand2_1 + PLACED ( 10000 11340 ) N ;
    - u_logic36 sg13g2_nand2_1 + PLACED ( 12000 11340 ) N ;
    - u_logic37 sg13g2_nand2_1 + PLACED ( 14000 11340 ) N ;
    - u_logic38 sg13g2_nand2_1 + PLACED ( 16000 11340 ) N ;
    - u_logic39 sg13g2_nand2_1 + PLACED ( 18000 11340 ) N ;
    - u_logic40 sg13g2_nand2_1 + PLACED ( 0 15120 ) N ;
    - u_logic41 sg13g2_nand2_1 + PLACED ( 2000 15120 ) N ;
    - u_logic42 sg13g2_nand2_1 + PLACED ( 4000 15120 ) N ;
    - u_logic43 sg13g2_nand2_1 + PLACED ( 6000 15120 ) N ;
    - u_logic44 sg13g2_nand2_1 + PLACED ( 8000 15120 ) N ;
    - u_logic45 sg13g2_nand2_1 + PLACED ( 10000 15120 ) N ;
    - u_logic46 sg13g2_nand2_1 + PLACED ( 12000 15120 ) N ;
    - u_logic47 sg13g2_nand2_1 + PLACED ( 14000 15120 ) N ;
    - u_logic48 sg13g2_nand2_1 + PLACED ( 16000 15120 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 18000 18900 ) N ;
END COMPONENTS
END DESIGN
