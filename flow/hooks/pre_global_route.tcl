# GLOBAL ROUTING LAYERS
# Metal2 carries most pin access, so it keeps over half of its tracks in
# reserve, which lets detailed routing finish in far less time. The
# adjustments are set here and not at the floorplan, where the placer would
# read them too and spread the cells.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
