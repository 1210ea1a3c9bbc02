VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 20 ;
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
    - hold20 sg13g2_buf_1 + PLACED ( 40000 44000 ) N ;
    - clkbuf_0_clk sg13g2_buf_1 + PLACED ( 50000 52000 ) N ;
    - clock_root_clk sg13g2_buf_1 + PLACED ( 32000 30000 ) N ;
    - clock_trunk_clk_1 sg13g2_buf_1 + PLACED ( 36000 30000 ) N ;
    - clock_balance_3 sg13g2_buf_1 + PLACED ( 40000 30000 ) N ;
    - clock_shared_4 sg13g2_buf_1 + PLACED ( 44000 30000 ) N ;
    - eco_clock_shared_5 sg13g2_buf_1 + PLACED ( 48000 30000 ) N ;
    - clock_gate_tree_1 sg13g2_buf_1 + PLACED ( 52000 30000 ) N ;
    - clock_gate_tree_1_2 sg13g2_buf_1 + PLACED ( 56000 30000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 0 56000 ) N ;
END COMPONENTS
NETS 4 ;
    - in_a ( PIN in_a ) ( input11 A ) + USE SIGNAL ;
    - net1 ( input11 X ) ( rebuffer9 A ) + USE SIGNAL ;
    - net2 ( rebuffer9 X ) ( _2_ A ) ( _4_ A ) + USE SIGNAL ;
    - coef_data ( PIN coef_data ) ( _3_ X ) + USE SIGNAL ;
END NETS
END DESIGN
