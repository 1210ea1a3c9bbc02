# Written by tests/cases/spare_use/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
COMPONENTS 50 ;
    - spare_0_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 20000 16000 ) N ;
    - spare_0_tiehi_0 sg13g2_tiehi + FIXED ( 52000 16000 ) N ;
    - spare_0_tielo_0 sg13g2_tielo + FIXED ( 56000 16000 ) N ;
    - spare_0_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 20000 24000 ) FS ;
    - spare_0_tielo_1 sg13g2_tielo + FIXED ( 52000 24000 ) FS ;
    - spare_0_tielo_2 sg13g2_tielo + FIXED ( 56000 24000 ) FS ;
    - spare_0_mux_0 sg13g2_mux2_1 + FIXED ( 20000 32000 ) N ;
    - spare_0_mux_1 sg13g2_mux2_1 + FIXED ( 30000 32000 ) N ;
    - spare_0_xor_0 sg13g2_xor2_1 + FIXED ( 40000 32000 ) N ;
    - spare_0_buf_0 sg13g2_buf_4 + FIXED ( 48000 32000 ) N ;
    - spare_0_tielo_3 sg13g2_tielo + FIXED ( 56000 32000 ) N ;
    - spare_0_nand_0 sg13g2_nand2_1 + FIXED ( 20000 40000 ) FS ;
    - spare_0_nand_1 sg13g2_nand2_1 + FIXED ( 24000 40000 ) FS ;
    - spare_0_nor_0 sg13g2_nor2_1 + FIXED ( 28000 40000 ) FS ;
    - spare_0_nor_1 sg13g2_nor2_1 + FIXED ( 32000 40000 ) FS ;
    - spare_0_inv_0 sg13g2_inv_1 + FIXED ( 36000 40000 ) FS ;
    - spare_0_inv_1 sg13g2_inv_1 + FIXED ( 39000 40000 ) FS ;
    - spare_0_aoi_0 sg13g2_a21oi_1 + FIXED ( 42000 40000 ) FS ;
    - spare_0_oai_0 sg13g2_o21ai_1 + FIXED ( 47000 40000 ) FS ;
    - spare_0_delay_0 sg13g2_dlygate4sd3_1 + FIXED ( 52000 40000 ) FS ;
    - spare_1_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 160000 80000 ) N ;
    - spare_1_tiehi_0 sg13g2_tiehi + FIXED ( 192000 80000 ) N ;
    - spare_1_tielo_0 sg13g2_tielo + FIXED ( 196000 80000 ) N ;
    - spare_1_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 160000 88000 ) FS ;
    - spare_1_tielo_1 sg13g2_tielo + FIXED ( 192000 88000 ) FS ;
    - spare_1_tielo_2 sg13g2_tielo + FIXED ( 196000 88000 ) FS ;
    - spare_1_mux_0 sg13g2_mux2_1 + FIXED ( 160000 96000 ) N ;
    - spare_1_mux_1 sg13g2_mux2_1 + FIXED ( 170000 96000 ) N ;
    - spare_1_xor_0 sg13g2_xor2_1 + FIXED ( 180000 96000 ) N ;
    - spare_1_buf_0 sg13g2_buf_4 + FIXED ( 188000 96000 ) N ;
    - spare_1_tielo_3 sg13g2_tielo + FIXED ( 196000 96000 ) N ;
    - spare_1_nand_0 sg13g2_nand2_1 + FIXED ( 160000 104000 ) FS ;
    - spare_1_nand_1 sg13g2_nand2_1 + FIXED ( 164000 104000 ) FS ;
    - spare_1_nor_0 sg13g2_nor2_1 + FIXED ( 168000 104000 ) FS ;
    - spare_1_nor_1 sg13g2_nor2_1 + FIXED ( 172000 104000 ) FS ;
    - spare_1_inv_0 sg13g2_inv_1 + FIXED ( 176000 104000 ) FS ;
    - spare_1_inv_1 sg13g2_inv_1 + FIXED ( 179000 104000 ) FS ;
    - spare_1_aoi_0 sg13g2_a21oi_1 + FIXED ( 182000 104000 ) FS ;
    - spare_1_oai_0 sg13g2_o21ai_1 + FIXED ( 187000 104000 ) FS ;
    - spare_1_delay_0 sg13g2_dlygate4sd3_1 + FIXED ( 192000 104000 ) FS ;
    - clkbuf_0 sg13g2_buf_4 + PLACED ( 100000 56000 ) N ;
    - se_buf sg13g2_buf_1 + PLACED ( 112000 56000 ) N ;
    - rst_buf sg13g2_buf_1 + PLACED ( 120000 56000 ) N ;
    - u_core.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 72000 32000 ) N ;
    - u_core.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 72000 40000 ) FS ;
    - u_core.flag$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 88000 ) N ;
    - _10_ sg13g2_and2_1 + PLACED ( 60000 24000 ) N ;
    - _11_ sg13g2_or2_1 + PLACED ( 112000 40000 ) FS ;
    - _12_ sg13g2_inv_1 + PLACED ( 132000 88000 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 68000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 76000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 84000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 240000 60000 ) N ;
    - flag_out + NET flag_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 240000 68000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 620 + SHAPE FOLLOWPIN ( 0 0 ) ( 240000 0 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 620 + SHAPE FOLLOWPIN ( 0 8000 ) ( 240000 * ) ;
END SPECIALNETS
NETS 29 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE SIGNAL ;
    - clk_core ( clkbuf_0 X ) ( u_core.count\[0\]$_DFF_PN0_ CLK ) ( u_core.count\[1\]$_DFF_PN0_ CLK ) ( u_core.flag$_DFF_PN0_ CLK )
      ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) ( spare_1_flop_0 CLK ) ( spare_1_flop_1 CLK ) + USE CLOCK
      + ROUTED Metal4 ( 102000 60000 ) ( 76000 * )
      NEW Metal4 ( 76000 60000 ) ( * 36000 ) ;
    - scan_en ( PIN scan_en ) ( se_buf A ) + USE SIGNAL ;
    - se ( se_buf X ) ( u_core.count\[0\]$_DFF_PN0_ SCE ) ( u_core.count\[1\]$_DFF_PN0_ SCE ) ( u_core.flag$_DFF_PN0_ SCE )
      ( spare_0_flop_0 SCE ) ( spare_0_flop_1 SCE ) ( spare_1_flop_0 SCE ) ( spare_1_flop_1 SCE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( rst_buf A ) + USE SIGNAL ;
    - rst ( rst_buf X ) ( u_core.count\[0\]$_DFF_PN0_ RESET_B ) ( u_core.count\[1\]$_DFF_PN0_ RESET_B ) ( u_core.flag$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_core.count\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - u_core.count\[0\] ( u_core.count\[0\]$_DFF_PN0_ Q ) ( _10_ A ) ( _11_ A ) ( u_core.count\[1\]$_DFF_PN0_ SCD )
      ( spare_0_nand_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 74000 36000 ) ( * 28000 )
      NEW Metal3 ( 74000 28000 ) ( 62000 * )
      NEW Metal1 ( 62000 28000 ) Via1_YY ;
    - u_core.count\[1\] ( u_core.count\[1\]$_DFF_PN0_ Q ) ( u_core.flag$_DFF_PN0_ SCD ) ( spare_0_nand_0 B ) + USE SIGNAL ;
    - u_core.flag ( u_core.flag$_DFF_PN0_ Q ) ( _12_ A ) ( PIN flag_out ) ( spare_0_flop_0 SCD ) + USE SIGNAL ;
    - _00_ ( _10_ X ) ( u_core.count\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - _01_ ( _11_ X ) ( u_core.count\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - _02_ ( _12_ Y ) ( u_core.flag$_DFF_PN0_ D ) + USE SIGNAL ;
    - spare_0_flop_0_q ( spare_0_flop_0 Q ) ( spare_0_flop_1 SCD ) ( _11_ B ) + USE SIGNAL ;
    - spare_0_flop_1_q ( spare_0_flop_1 Q ) ( spare_1_flop_0 SCD ) + USE SIGNAL ;
    - spare_1_flop_0_q ( spare_1_flop_0 Q ) ( spare_1_flop_1 SCD ) + USE SIGNAL ;
    - spare_1_flop_1_q ( spare_1_flop_1 Q ) ( PIN scan_out ) + USE SIGNAL ;
    - spare_0_tielo_0_net ( spare_0_tielo_0 L_LO ) ( spare_0_flop_1 D ) ( spare_0_mux_0 A0 ) ( spare_0_mux_0 A1 )
      ( spare_0_mux_0 S ) ( spare_0_mux_1 A0 ) ( spare_0_mux_1 A1 ) + USE SIGNAL ;
    - spare_0_tielo_1_net ( spare_0_tielo_1 L_LO ) ( spare_0_mux_1 S ) ( spare_0_nand_1 A ) ( spare_0_nand_1 B )
      ( spare_0_nor_0 A ) ( spare_0_nor_0 B ) + USE SIGNAL ;
    - spare_0_tielo_2_net ( spare_0_tielo_2 L_LO ) ( spare_0_nor_1 A ) ( spare_0_nor_1 B ) ( spare_0_inv_1 A )
      ( spare_0_xor_0 A ) ( spare_0_xor_0 B ) ( spare_0_aoi_0 A1 ) + USE SIGNAL ;
    - spare_0_tielo_3_net ( spare_0_tielo_3 L_LO ) ( spare_0_aoi_0 A2 ) ( spare_0_aoi_0 B1 ) ( spare_0_oai_0 A1 )
      ( spare_0_oai_0 A2 ) ( spare_0_oai_0 B1 ) ( spare_0_buf_0 A ) ( spare_0_delay_0 A ) + USE SIGNAL ;
    - spare_0_tiehi_0_net ( spare_0_tiehi_0 L_HI ) ( spare_0_flop_0 RESET_B ) ( spare_0_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_1_tielo_0_net ( spare_1_tielo_0 L_LO ) ( spare_1_flop_0 D ) ( spare_1_flop_1 D ) ( spare_1_mux_0 A0 )
      ( spare_1_mux_0 A1 ) ( spare_1_mux_0 S ) ( spare_1_mux_1 A0 ) ( spare_1_mux_1 A1 ) + USE SIGNAL ;
    - spare_1_tielo_1_net ( spare_1_tielo_1 L_LO ) ( spare_1_mux_1 S ) ( spare_1_nand_0 A ) ( spare_1_nand_0 B )
      ( spare_1_nand_1 A ) ( spare_1_nand_1 B ) ( spare_1_nor_0 A ) ( spare_1_nor_0 B ) + USE SIGNAL ;
    - spare_1_tielo_2_net ( spare_1_tielo_2 L_LO ) ( spare_1_nor_1 A ) ( spare_1_nor_1 B ) ( spare_1_inv_0 A )
      ( spare_1_inv_1 A ) ( spare_1_xor_0 A ) ( spare_1_xor_0 B ) ( spare_1_aoi_0 A1 ) + USE SIGNAL ;
    - spare_1_tielo_3_net ( spare_1_tielo_3 L_LO ) ( spare_1_aoi_0 A2 ) ( spare_1_aoi_0 B1 ) ( spare_1_oai_0 A1 )
      ( spare_1_oai_0 A2 ) ( spare_1_oai_0 B1 ) ( spare_1_buf_0 A ) ( spare_1_delay_0 A ) + USE SIGNAL ;
    - spare_1_tiehi_0_net ( spare_1_tiehi_0 L_HI ) ( spare_1_flop_0 RESET_B ) ( spare_1_flop_1 RESET_B ) + USE SIGNAL ;
    - eco_nand ( spare_0_nand_0 Y ) ( spare_0_inv_0 A ) + USE SIGNAL ;
    - eco_and ( spare_0_inv_0 Y ) ( spare_0_flop_0 D ) ( _10_ B ) + USE SIGNAL ;
END NETS
END DESIGN
