source $::env(FCP_FLOW_DIR)/hooks/hold_args.tcl

# GLOBAL ROUTING LAYERS
# Metal2 carries most pin access, so it keeps about a third of its tracks
# in reserve, which lets detailed routing finish in less time. The
# adjustments are set here and not at the floorplan, where the placer would
# read them too and spread the cells. At 277 rows the partition overflowed
# by a track or two, run after run, at single gcells: on Metal2 in the ADC
# column and at the west edge, on Metal3 at the FIFO channel's west mouth.
# Metal2 is 22% used and the others 14 to 20%, so the reserves are small,
# and detailed routing still takes seconds. In the narrower outline of
# release 2.0 one Metal4 gcell in the ADC column stayed a track over with a
# reserve of 5% (run 025), so Metal4 keeps none, as at the top, where it is
# 12% used.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05

# Congestion reports of an earlier run would stand for this one's, since
# the router writes one only where overflow is left.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
