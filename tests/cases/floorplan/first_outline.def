# Written by make_cases.py
VERSION 5.8 ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4721760 1254960 ) ;
COMPONENTS 5 ;
    - u_probe0 probe_first + FIXED ( 59520 132300 ) N ;
    - u_probe1 probe_first + FIXED ( 885120 132300 ) N ;
    - u_probe2 probe_first + FIXED ( 3036000 132300 ) N ;
    - u_probe3 probe_first + FIXED ( 3861600 132300 ) N ;
    - u_scan_flop sg13g2_sdfrbpq_1 + PLACED ( 1710720 132300 ) N ;
END COMPONENTS
END DESIGN
