# Written by make_cases.py
VERSION 5.8 ;
DESIGN channel_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 80000 ) ;
COMPONENTS 4 ;
    - u_probe0 part_small + FIXED ( 10000 10000 ) N ;
    - u_probe1 part_small + FIXED ( 70000 10000 ) N ;
    - u_probe2 part_small + FIXED ( 120000 10000 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 160000 30000 ) N ;
END COMPONENTS
END DESIGN
