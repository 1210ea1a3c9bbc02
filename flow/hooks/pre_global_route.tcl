# GLOBAL ROUTING LAYERS
# Metal2 carries most pin access, so it keeps nearly half of its tracks in
# reserve, which lets detailed routing finish in far less time. The
# adjustments are set here and not at the floorplan, where the placer would
# read them too and spread the cells. At 277 rows a reserve of 0.55 left
# the partition two gcells one Metal2 track over in the ADC column west of
# the SRAMs, where the adc_ bus runs south beside the clk_adc tree, while
# Metal4 was 15% used. 0.45 routes it with no overflow.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
