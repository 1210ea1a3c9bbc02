VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 17 ;
    - u_a.u_word_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10000 10000 ) N ;
    - clock_balance_5 sg13g2_buf_8 + PLACED ( 14000 10000 ) N ;
    - clock_gate_tree_1 sg13g2_buf_4 + PLACED ( 18000 10000 ) N ;
    - u_a.word_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 22000 10000 ) N ;
    - u_a.word_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 26000 10000 ) N ;
    - u_a.word_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 30000 10000 ) N ;
    - u_b.g_bank\[0\].u_bank_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10000 30000 ) N ;
    - clkbuf_0_bank sg13g2_buf_4 + PLACED ( 14000 30000 ) N ;
    - clkbuf_1_bank sg13g2_inv_2 + PLACED ( 18000 30000 ) N ;
    - u_b.bank_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 22000 30000 ) N ;
    - u_b.bank_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 26000 30000 ) N ;
    - u_c.u_flag_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10000 50000 ) N ;
    - clock_gate_tree_2 sg13g2_buf_4 + PLACED ( 14000 50000 ) N ;
    - u_c.flag_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 18000 50000 ) N ;
    - u_c.flag_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 22000 50000 ) N ;
    - u_c.flag_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 26000 50000 ) N ;
    - scan_lockup_c sg13g2_dllrq_1 + PLACED ( 30000 50000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_a.u_word_gate.u_cell CLK ) ( u_b.g_bank\[0\].u_bank_gate.u_cell CLK )
      ( u_c.u_flag_gate.u_cell CLK ) + USE CLOCK ;
    - gated_word ( u_a.u_word_gate.u_cell GCLK ) ( clock_balance_5 A ) + USE CLOCK ;
    - gated_word_1 ( clock_balance_5 X ) ( clock_gate_tree_1 A ) + USE CLOCK ;
    - gated_word_2 ( clock_gate_tree_1 X ) ( u_a.word_reg\[0\] CLK ) ( u_a.word_reg\[1\] CLK )
      ( u_a.word_reg\[2\] CLK ) + USE CLOCK ;
    - gated_bank ( u_b.g_bank\[0\].u_bank_gate.u_cell GCLK ) ( clkbuf_0_bank A ) + USE CLOCK ;
    - gated_bank_1 ( clkbuf_0_bank X ) ( u_b.bank_reg\[0\] CLK ) ( clkbuf_1_bank A ) + USE CLOCK ;
    - gated_bank_2 ( clkbuf_1_bank Y ) ( u_b.bank_reg\[1\] CLK ) + USE CLOCK ;
    - gated_flag ( u_c.u_flag_gate.u_cell GCLK ) ( clock_gate_tree_2 A ) + USE CLOCK ;
    - gated_flag_1 ( clock_gate_tree_2 X ) ( u_c.flag_reg\[0\] CLK ) ( u_c.flag_reg\[1\] CLK )
      ( u_c.flag_reg\[2\] CLK ) ( scan_lockup_c GATE_N ) + USE CLOCK ;
END NETS
END DESIGN
