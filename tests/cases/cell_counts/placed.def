VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 10 ;
    - u_fit.u_mac.product\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 40000 20000 ) N ;
    - _2_ sg13g2_nand2_1 + PLACED ( 45000 20000 ) N ;
    - _3_ sg13g2_buf_1 + PLACED ( 10000 2000 ) N ;
    - u_spare.flag$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 50000 30000 ) N ;
    - _4_ sg13g2_nand2_1 + PLACED ( 55000 30000 ) N ;
    - rebuffer5 sg13g2_buf_1 + PLACED ( 60000 40000 ) N ;
    - _2__1 sg13g2_tielo + PLACED ( 46000 24000 ) N ;
    - rebuffer9 sg13g2_buf_1 + PLACED ( 10000 5000 ) N ;
    - fanout10 sg13g2_buf_1 + PLACED ( 20000 52000 ) N ;
    - input11 sg13g2_buf_1 + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
