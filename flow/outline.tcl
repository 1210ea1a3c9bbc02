# Macros first, so that the pins are placed knowing where they stand
source $::env(FCP_FLOW_DIR)/macros.tcl
source $::env(FCP_FLOW_DIR)/pins.tcl

# REVISION TIES
# The revision field's tie nets stay as synthesis wrote them, one tiehi and
# one tielo a bit, so that the tie repair below gives their pins no new
# cells. The cells themselves are kept once placed (flow/ties.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\[\d+\]\.u_(high|low)$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
