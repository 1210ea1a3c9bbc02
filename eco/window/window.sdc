# WINDOW BETWEEN CLOCK PINS (release 1.1)
# Read after the level's own constraints, in every mode. In the test modes
# one tester clock reaches all clock pins through the chip's own tree, so
# every path between two different clocks keeps the skew window of the
# specification (Clocks and modes, Timing budgets) on top of its 50 ps:
# 0.30 ns at slow, 0.20 ns at typical and 0.15 ns at fast, in each
# direction. The functional mode times no hold between different clocks but
# clk_core and clk_link, whose pins the chip keeps in phase.

set window_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set window_mode $::env(SIGNOFF_MODE)
}
if {$window_mode ni {func shift capture}} {
  error "window.sdc: unknown mode $window_mode"
}

if {$window_mode ne "func"} {
  # The sign-off command names the corner's role. A session without one
  # takes the widest window.
  set window_role slow
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set window_role $::env(SIGNOFF_ROLE)
  }
  if {![dict exists {slow 0.30 typical 0.20 fast 0.15} $window_role]} {
    error "window.sdc: unknown corner role $window_role"
  }
  set window_ns [dict get {slow 0.30 typical 0.20 fast 0.15} $window_role]
  # The layout's ECO adds a margin of its own for the difference between
  # its extraction and sign-off's; without the setting it is zero.
  set window_margin 0.0
  if {[info exists ::env(FCP_WINDOW_MARGIN)]} {
    set window_margin $::env(FCP_WINDOW_MARGIN)
  }
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {[get_name $launch] ne [get_name $capture]} {
        # The skew window between the two clock pins, as hold margin on every path from one clock to the other.
        set_clock_uncertainty -hold [expr {0.05 + $window_ns + $window_margin}] -from $launch -to $capture
      }
    }
  }
}
