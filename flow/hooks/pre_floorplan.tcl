# REVISION TIES
# The revision field's tie cells and their nets are kept as synthesis wrote
# them, one tiehi and one tielo a bit with one of them connected: the
# floorplan's dead logic removal would take the open one out, and its tie
# repair would give the other's pin a new cell. The cells are released
# again after the floorplan (flow/scan_swap.tcl), so that the power grid
# can join them, and kept for good once placed (flow/ties.tcl).
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {u_revision\.g_bit\\?\[\d+\\?\]\.u_(high|low)$} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_cells
}
if {$revision_cells && $revision_cells != 8} {
  error "revision ties: $revision_cells cells found, not 8"
}
puts "revision ties: $revision_cells cells kept"
