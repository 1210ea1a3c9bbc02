# Written by make_cases.py
VERSION 5.8 ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 200000 ) ;
COMPONENTS 60 ;
    - u_tie_nine sg13g2_tielo + PLACED ( 20000 20000 ) N ;
    - u_tie_nine_load_0 sg13g2_inv_1 + PLACED ( 20000 30000 ) N ;
    - u_tie_nine_load_1 sg13g2_inv_1 + PLACED ( 22400 30000 ) N ;
    - u_tie_nine_load_2 sg13g2_inv_1 + PLACED ( 24800 30000 ) N ;
    - u_tie_nine_load_3 sg13g2_inv_1 + PLACED ( 27200 30000 ) N ;
    - u_tie_nine_load_4 sg13g2_inv_1 + PLACED ( 29600 30000 ) N ;
    - u_tie_nine_load_5 sg13g2_inv_1 + PLACED ( 32000 30000 ) N ;
    - u_tie_nine_load_6 sg13g2_inv_1 + PLACED ( 34400 30000 ) N ;
    - u_tie_nine_load_7 sg13g2_inv_1 + PLACED ( 36800 30000 ) N ;
    - u_tie_nine_load_8 sg13g2_inv_1 + PLACED ( 39200 30000 ) N ;
    - u_tie_eight sg13g2_tielo + PLACED ( 60000 20000 ) N ;
    - u_tie_eight_load_0 sg13g2_inv_1 + PLACED ( 60000 30000 ) N ;
    - u_tie_eight_load_1 sg13g2_inv_1 + PLACED ( 62400 30000 ) N ;
    - u_tie_eight_load_2 sg13g2_inv_1 + PLACED ( 64800 30000 ) N ;
    - u_tie_eight_load_3 sg13g2_inv_1 + PLACED ( 67200 30000 ) N ;
    - u_tie_eight_load_4 sg13g2_inv_1 + PLACED ( 69600 30000 ) N ;
    - u_tie_eight_load_5 sg13g2_inv_1 + PLACED ( 72000 30000 ) N ;
    - u_tie_eight_load_6 sg13g2_inv_1 + PLACED ( 74400 30000 ) N ;
    - u_tie_eight_load_7 sg13g2_inv_1 + PLACED ( 76800 30000 ) N ;
    - spare_0_flop_0 sg13g2_sdfrbpq_1 + FIRM ( 100000 50000 ) N ;
    - spare_0_flop_1 sg13g2_sdfrbpq_1 + FIRM ( 102000 50000 ) N ;
    - spare_0_mux_0 sg13g2_mux2_1 + FIRM ( 104000 50000 ) N ;
    - spare_0_mux_1 sg13g2_mux2_1 + FIRM ( 106000 50000 ) N ;
    - spare_0_nand_0 sg13g2_nand2_1 + FIRM ( 108000 50000 ) N ;
    - spare_0_nand_1 sg13g2_nand2_1 + FIRM ( 100000 53780 ) N ;
    - spare_0_nor_0 sg13g2_nor2_1 + FIRM ( 102000 53780 ) N ;
    - spare_0_nor_1 sg13g2_nor2_1 + FIRM ( 104000 53780 ) N ;
    - spare_0_inv_0 sg13g2_inv_1 + FIRM ( 106000 53780 ) N ;
    - spare_0_inv_1 sg13g2_inv_1 + FIRM ( 108000 53780 ) N ;
    - spare_0_xor_0 sg13g2_xor2_1 + FIRM ( 100000 57560 ) N ;
    - spare_0_aoi_0 sg13g2_a21oi_1 + FIRM ( 102000 57560 ) N ;
    - spare_0_oai_0 sg13g2_o21ai_1 + FIRM ( 104000 57560 ) N ;
    - spare_0_buf_0 sg13g2_buf_4 + FIRM ( 106000 57560 ) N ;
    - spare_0_delay_0 sg13g2_dlygate4sd3_1 + FIRM ( 108000 57560 ) N ;
    - spare_0_tielo_0 sg13g2_tielo + FIRM ( 100000 61340 ) N ;
    - spare_0_tielo_1 sg13g2_tielo + FIRM ( 102000 61340 ) N ;
    - spare_0_tielo_2 sg13g2_tielo + FIRM ( 104000 61340 ) N ;
    - spare_0_tielo_3 sg13g2_tielo + FIRM ( 106000 61340 ) N ;
    - spare_0_tiehi_0 sg13g2_tiehi + FIRM ( 108000 61340 ) N ;
    - spare_1_flop_0 sg13g2_sdfrbpq_1 + FIRM ( 140000 50000 ) N ;
    - spare_1_flop_1 sg13g2_sdfrbpq_1 + FIRM ( 142000 50000 ) N ;
    - spare_1_mux_0 sg13g2_mux2_1 + FIRM ( 144000 50000 ) N ;
    - spare_1_mux_1 sg13g2_mux2_1 + FIRM ( 146000 50000 ) N ;
    - spare_1_nand_0 sg13g2_nand2_1 + FIRM ( 148000 50000 ) N ;
    - spare_1_nand_1 sg13g2_nand2_1 + FIRM ( 140000 53780 ) N ;
    - spare_1_nor_0 sg13g2_nor2_1 + FIRM ( 142000 53780 ) N ;
    - spare_1_nor_1 sg13g2_nor2_1 + FIRM ( 144000 53780 ) N ;
    - spare_1_inv_0 sg13g2_inv_1 + FIRM ( 146000 53780 ) N ;
    - spare_1_inv_1 sg13g2_inv_1 + FIRM ( 148000 53780 ) N ;
    - spare_1_xor_0 sg13g2_xor2_1 + FIRM ( 140000 57560 ) N ;
    - spare_1_aoi_0 sg13g2_a21oi_1 + FIRM ( 142000 57560 ) N ;
    - spare_1_oai_0 sg13g2_o21ai_1 + FIRM ( 144000 57560 ) N ;
    - spare_1_delay_0 sg13g2_dlygate4sd3_1 + FIRM ( 148000 57560 ) N ;
    - spare_1_tielo_0 sg13g2_tielo + FIRM ( 140000 61340 ) N ;
    - spare_1_tielo_1 sg13g2_tielo + FIRM ( 142000 61340 ) N ;
    - spare_1_tielo_2 sg13g2_tielo + FIRM ( 144000 61340 ) N ;
    - spare_1_tielo_3 sg13g2_tielo + FIRM ( 146000 61340 ) N ;
    - spare_1_tiehi_0 sg13g2_tiehi + FIRM ( 148000 61340 ) N ;
    - u_near_flop sg13g2_sdfrbpq_1 + PLACED ( 130000 100000 ) N ;
    - u_far_flop sg13g2_sdfrbpq_1 + PLACED ( 560000 100000 ) N ;
END COMPONENTS
NETS 2 ;
    - u_tie_nine_net ( u_tie_nine L_LO ) ( u_tie_nine_load_0 A ) ( u_tie_nine_load_1 A ) ( u_tie_nine_load_2 A ) ( u_tie_nine_load_3 A ) ( u_tie_nine_load_4 A ) ( u_tie_nine_load_5 A ) ( u_tie_nine_load_6 A ) ( u_tie_nine_load_7 A ) ( u_tie_nine_load_8 A ) ;
    - u_tie_eight_net ( u_tie_eight L_LO ) ( u_tie_eight_load_0 A ) ( u_tie_eight_load_1 A ) ( u_tie_eight_load_2 A ) ( u_tie_eight_load_3 A ) ( u_tie_eight_load_4 A ) ( u_tie_eight_load_5 A ) ( u_tie_eight_load_6 A ) ( u_tie_eight_load_7 A ) ;
END NETS
END DESIGN
