VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 11 ;
    - u_ram sram_small + FIXED ( 10000 70000 ) W ;
    - u_probe0 part_small + FIXED ( 10000 8000 ) N ;
    - u_probe1 part_small + FIXED ( 70000 8000 ) N ;
    - u_inv_in_halo sg13g2_inv_1 + PLACED ( 30000 64000 ) N ;
    - u_plain_flop sg13g2_dfrbpq_1 + PLACED ( 120000 20000 ) N ;
    - u_scan_flop sg13g2_sdfrbpq_1 + PLACED ( 120000 30000 ) N ;
    - u_floating sg13g2_inv_1 ;
    - u_gate_tied sg13g2_slgcp_1 + PLACED ( 140000 20000 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 150000 20000 ) N ;
    - u_gate_inverted sg13g2_slgcp_1 + PLACED ( 140000 40000 ) N ;
    - u_scan_inverter sg13g2_inv_1 + PLACED ( 150000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 500 ) + FIXED ( 100000 0 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 500 ) + PLACED ( 20000 0 ) N ;
    - phs_valid + NET phs_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal1 ( -130 0 ) ( 130 500 ) + PLACED ( 120000 0 ) N ;
    - sts_break + NET sts_break + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -130 0 ) ( 130 500 ) + PLACED ( 0 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 500 ) + PLACED ( 160000 0 ) N ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( u_scan_flop SCE ) ( u_scan_inverter A ) + USE SIGNAL ;
    - scan_en_inverted ( u_scan_inverter Y ) ( u_gate_inverted SCE ) + USE SIGNAL ;
    - tied_low ( u_tie L_LO ) ( u_gate_tied SCE ) + USE SIGNAL ;
    - gated_clock ( u_gate_tied GCLK ) ( u_scan_flop CLK ) ( u_plain_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
