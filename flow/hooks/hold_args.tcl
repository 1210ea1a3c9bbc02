# HOLD REPAIR TO ITS MARGIN
# By default the repair also pads ends that already meet the hold margin,
# if narrowly: on layout m of the top the routed ECO found 18 ends under its
# margin and put in 1,044 hold cells. Every hold repair of the flow at both
# levels repairs only the ends under its margin, with the options that the
# make include gives in FCP_HOLD_ARGS.
if {[info commands ::fcp_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::fcp_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::fcp_stock_repair_timing_helper {*}$args {*}$::env(FCP_HOLD_ARGS)
  }
}
