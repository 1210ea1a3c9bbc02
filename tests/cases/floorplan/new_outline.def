# Written by make_cases.py
VERSION 5.8 ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4913760 1228500 ) ;
COMPONENTS 5 ;
    - u_probe0 probe_new + FIXED ( 59520 132300 ) N ;
    - u_probe1 probe_new + FIXED ( 885120 132300 ) N ;
    - u_probe2 probe_new + FIXED ( 3228000 132300 ) N ;
    - u_probe3 probe_new + FIXED ( 4053600 132300 ) N ;
    - u_scan_flop sg13g2_sdfrbpq_1 + PLACED ( 1710720 132300 ) N ;
END COMPONENTS
END DESIGN
