# The start marker's quiet count of the crossing mend, on release 2.3's top.
# One line a cell: the instance, then PIN=NET for each pin that moves. A pin
# not named keeps its net. Nets named mend_* are new; every other net exists
# in release 2.3.
#
# _16367_ is the clear of the quiet count (the served level or the request,
# from the or2 _36568_), read by the count's five next-state gates. It now
# also holds while u_marker.u_adc_reset_sync.stage2, the ADC side seen from
# clk_core, is low. The spares stand in cluster 31, 64 um from the count.
_36568_          X=mend_served_or_request
spare_31_inv_0   A=mend_served_or_request                 Y=mend_quiet_run
spare_31_nand_0  A=mend_quiet_run B=u_marker.u_adc_reset_sync.stage2  Y=_16367_
