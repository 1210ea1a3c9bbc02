VERSION 5.8 ;
DESIGN fcp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - clock_trunk_clk_core_root sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - u_bank_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10000 0 ) N ;
    - clkbuf_0_gated sg13g2_buf_8 + PLACED ( 20000 0 ) N ;
    - clock_branch_core_fit_northeast sg13g2_buf_8 + PLACED ( 30000 0 ) N ;
    - hold7 sg13g2_buf_1 + PLACED ( 0 3780 ) N ;
    - hold8 sg13g2_dlygate4sd3_1 + PLACED ( 10000 3780 ) N ;
    - u_free sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - u_held sg13g2_sdfrbpq_1 + PLACED ( 20000 7560 ) N ;
END COMPONENTS
END DESIGN
