# Revision 2 of the partition on release 2.2's spare cells. One line a cell:
# the instance, then PIN=NET for each pin that moves. A pin not named keeps
# its net. Nets named rev2_* are new; every other net exists in release 2.2.
#
# Existing nets read by the change:
#   _00800_  flush or not running (the clear of the unwrap's counters)
#   _07574_  D of stage_valid (any stream bit and no flush)
#   _07552_  D of stage_subst in release 2.2 (the probe's substitution)
#   _01577_  D of stream[0] (launch and no flush)
#   _01028_, _01029_  probe bits 1 and 0
# The existing nets take only loads in cluster 10, beside the unwrap. Each
# probe cluster decodes the probe from the hub's copies, since the probe
# bits also select the unwrap's data and a long wire on them cost 0.27 ns
# of setup on stage_correction at slow. The nets that run to all four probe
# clusters are driven by the clusters' buf_4 cells where one is free.

# HUB, CLUSTER 10
spare_10_buf_0   A=_00800_                                X=rev2_clear
spare_10_xor_0   A=_01029_                                X=rev2_probe_0
spare_10_inv_1   A=_01028_                                Y=rev2_probe_1_n
spare_10_inv_0   A=_07552_                                Y=rev2_subst_n
spare_10_nor_0   A=_07552_ B=rev2_clear                   Y=rev2_count
spare_10_mux_0   A0=rev2_hold_23_1 A1=spare_10_tiehi_0_net S=rev2_hold_01_1  X=rev2_hold_1
spare_10_mux_1   A0=rev2_hold_23_0 A1=spare_10_tiehi_0_net S=rev2_hold_01_0  X=rev2_hold_0
spare_10_nor_1   A=rev2_hold_1 B=rev2_hold_0              Y=rev2_released
spare_10_nand_0  A=rev2_subst_n B=rev2_released           Y=rev2_stage_subst
spare_10_nand_1  A=rev2_count B=rev2_hold_1               Y=rev2_count_from_2_n
spare_10_aoi_0   A1=_01577_ A2=u_unwrap.sample_number[1] B1=spare_10_flop_0_q  Y=rev2_gain_n
spare_10_oai_0   A1=rev2_clear A2=rev2_gain_n B1=spare_10_tiehi_0_net  Y=rev2_full_gain_d
spare_10_flop_0  D=rev2_full_gain_d

# HUB, CLUSTER 5
spare_5_nand_0   A=_07552_ B=spare_10_flop_0_q            Y=rev2_set_from_gain_n
spare_5_nor_0    A=rev2_set_from_gain_n B=rev2_clear      Y=rev2_set
spare_5_inv_0    A=rev2_set                               Y=rev2_set_n
spare_5_xor_0    A=rev2_hold_0 B=spare_5_tiehi_0_net      X=rev2_hold_0_n
spare_5_nor_1    A=rev2_count_from_2_n B=rev2_hold_0_n    Y=rev2_count_from_3
spare_5_aoi_0    A1=rev2_set A2=rev2_set B1=rev2_count_from_3  Y=rev2_next_1_n
spare_5_inv_1    A=rev2_next_1_n                          Y=rev2_next_1
spare_5_oai_0    A1=rev2_count_from_2_n A2=rev2_hold_0 B1=rev2_set_n  Y=rev2_next_0_weak
spare_5_buf_0    A=rev2_next_0_weak                       X=rev2_next_0

# PROBE 0, CLUSTER 4
spare_4_inv_0    A=rev2_probe_1_n                         Y=rev2_probe_1_at_0
spare_4_nor_0    A=rev2_probe_1_at_0 B=rev2_probe_0       Y=rev2_probe_is_0
spare_4_aoi_0    A1=_07574_ A2=rev2_probe_is_0 B1=rev2_clear  Y=rev2_keep_0
spare_4_mux_0    A0=rev2_next_1 A1=spare_4_flop_0_q S=rev2_keep_0  X=rev2_hold_0_1_d
spare_4_mux_1    A0=rev2_next_0 A1=spare_4_flop_1_q S=rev2_keep_0  X=rev2_hold_0_0_d
spare_4_flop_0   D=rev2_hold_0_1_d
spare_4_flop_1   D=rev2_hold_0_0_d
spare_4_nand_0   A=rev2_probe_is_0 B=spare_4_flop_0_q     Y=rev2_select_0_1_n
spare_4_nand_1   A=rev2_probe_is_0 B=spare_4_flop_1_q     Y=rev2_select_0_0_n
spare_4_oai_0    A1=rev2_select_0_1_n A2=rev2_select_0_1_n B1=rev2_select_1_1_n  Y=rev2_hold_01_1

# PROBE 1, CLUSTER 8
spare_8_inv_0    A=rev2_probe_1_n                         Y=rev2_probe_1_at_1
spare_8_inv_1    A=rev2_probe_0                           Y=rev2_probe_0_n_at_1
spare_8_nor_0    A=rev2_probe_1_at_1 B=rev2_probe_0_n_at_1  Y=rev2_probe_is_1
spare_8_aoi_0    A1=_07574_ A2=rev2_probe_is_1 B1=rev2_clear  Y=rev2_keep_1
spare_8_mux_0    A0=rev2_next_1 A1=spare_8_flop_0_q S=rev2_keep_1  X=rev2_hold_1_1_d
spare_8_mux_1    A0=rev2_next_0 A1=spare_8_flop_1_q S=rev2_keep_1  X=rev2_hold_1_0_d
spare_8_flop_0   D=rev2_hold_1_1_d
spare_8_flop_1   D=rev2_hold_1_0_d
spare_8_nand_0   A=rev2_probe_is_1 B=spare_8_flop_0_q     Y=rev2_select_1_1_n
spare_8_nand_1   A=rev2_probe_is_1 B=spare_8_flop_1_q     Y=rev2_select_1_0_n
spare_8_oai_0    A1=rev2_select_0_0_n A2=rev2_select_0_0_n B1=rev2_select_1_0_n  Y=rev2_hold_01_0

# PROBE 2, CLUSTER 12
spare_12_nor_0   A=rev2_probe_1_n B=rev2_probe_0          Y=rev2_probe_is_2
spare_12_aoi_0   A1=_07574_ A2=rev2_probe_is_2 B1=rev2_clear  Y=rev2_keep_2
spare_12_mux_0   A0=rev2_next_1 A1=spare_12_flop_0_q S=rev2_keep_2  X=rev2_hold_2_1_d
spare_12_mux_1   A0=rev2_next_0 A1=spare_12_flop_1_q S=rev2_keep_2  X=rev2_hold_2_0_d
spare_12_flop_0  D=rev2_hold_2_1_d
spare_12_flop_1  D=rev2_hold_2_0_d
spare_12_nand_0  A=rev2_probe_is_2 B=spare_12_flop_0_q    Y=rev2_select_2_1_n
spare_12_nand_1  A=rev2_probe_is_2 B=spare_12_flop_1_q    Y=rev2_select_2_0_n
spare_12_oai_0   A1=rev2_select_2_1_n A2=rev2_select_2_1_n B1=rev2_select_3_1_n  Y=rev2_hold_23_1

# PROBE 3, CLUSTER 13
spare_13_inv_0   A=rev2_probe_0                           Y=rev2_probe_0_n_at_3
spare_13_nor_0   A=rev2_probe_1_n B=rev2_probe_0_n_at_3   Y=rev2_probe_is_3
spare_13_aoi_0   A1=_07574_ A2=rev2_probe_is_3 B1=rev2_clear  Y=rev2_keep_3
spare_13_mux_0   A0=rev2_next_1 A1=spare_13_flop_0_q S=rev2_keep_3  X=rev2_hold_3_1_d
spare_13_mux_1   A0=rev2_next_0 A1=spare_13_flop_1_q S=rev2_keep_3  X=rev2_hold_3_0_d
spare_13_flop_0  D=rev2_hold_3_1_d
spare_13_flop_1  D=rev2_hold_3_0_d
spare_13_nand_0  A=rev2_probe_is_3 B=spare_13_flop_0_q    Y=rev2_select_3_1_n
spare_13_nand_1  A=rev2_probe_is_3 B=spare_13_flop_1_q    Y=rev2_select_3_0_n
spare_13_oai_0   A1=rev2_select_2_0_n A2=rev2_select_2_0_n B1=rev2_select_3_0_n  Y=rev2_hold_23_0

# STAGE ONE
u_unwrap.stage_subst$_DFF_PN0_  D=rev2_stage_subst
