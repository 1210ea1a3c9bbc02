VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 8 ;
    - clock_trunk_clk_core_root sg13g2_buf_8 + PLACED ( 100800 7560 ) N ;
    - clock_trunk_core_fit_1 sg13g2_buf_8 + PLACED ( 120000 30240 ) N ;
    - clock_shared_1 sg13g2_buf_8 + PLACED ( 130080 34020 ) N ;
    - spare_stage_2 sg13g2_buf_8 + PLACED ( 130080 37800 ) FS ;
    - clock_feed_gates_line_1 sg13g2_buf_8 + PLACED ( 140160 37800 ) FS ;
    - u_regs.u_cfg_gate.u_cell sg13g2_slgcp_1 + PLACED ( 160320 52920 ) N ;
    - clock_gate_tree_1 sg13g2_buf_8 + PLACED ( 170400 60480 ) N ;
    - u_regs.cfg_q_reg sg13g2_dfrbpq_1 + PLACED ( 180480 64260 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -300 ) ( 150 300 )
        + PLACED ( 100000 300 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -300 ) ( 150 300 )
        + PLACED ( 110000 300 ) N ;
    - clk_apb + NET clk_apb + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -300 ) ( 150 300 )
        + PLACED ( 120000 300 ) N ;
    - clk_adc + NET clk_adc + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -300 ) ( 150 300 )
        + PLACED ( 100000 99700 ) S ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( clock_trunk_clk_core_root A ) + USE CLOCK
      + ROUTED Metal3 ( 100000 300 ) ( * 9000 )
      NEW Metal2 ( 100000 9000 ) ( 101500 * ) ;
    - clock_trunk_clk_core_root_net ( clock_trunk_clk_core_root X ) ( clock_trunk_core_fit_1 A ) + USE CLOCK
      + ROUTED Metal4 ( 104000 9000 ) ( * 31500 )
      NEW Metal3 ( 104000 31500 ) ( 121000 * ) ;
    - clock_trunk_core_fit_1_net ( clock_trunk_core_fit_1 X ) ( clock_shared_1 A ) + USE CLOCK ;
    - clock_shared_1_net ( clock_shared_1 X ) ( spare_stage_2 A ) + USE CLOCK ;
    - spare_stage_2_net ( spare_stage_2 X ) ( clock_feed_gates_line_1 A ) + USE CLOCK ;
    - clock_feed_gates_line_1_net ( clock_feed_gates_line_1 X ) ( u_regs.u_cfg_gate.u_cell CLK ) + USE CLOCK ;
    - u_regs.gclk ( u_regs.u_cfg_gate.u_cell GCLK ) ( clock_gate_tree_1 A ) + USE CLOCK ;
    - clock_gate_tree_1_net ( clock_gate_tree_1 X ) ( u_regs.cfg_q_reg CLK ) + USE CLOCK ;
    - clk_link ( PIN clk_link ) + USE CLOCK ;
    - clk_apb ( PIN clk_apb ) + USE CLOCK ;
END NETS
END DESIGN
