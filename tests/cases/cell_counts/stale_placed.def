VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 1 ;
    - hold30 sg13g2_buf_1 + PLACED ( 40000 44000 ) N ;
END COMPONENTS
END DESIGN
