# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs over everything, the partitions included, and carries the
# top's supply pins. Each TopMetal1 strap stands on a via stack down to the
# Metal1 rails in every row, which closes the Metal2 to Metal5 tracks under
# it. At a pitch of 50.4 um global routing overflowed by a track at the
# stacks in the spine and beside the fit SRAMs, while the top's share of the
# IR drop read 0.04% against 2.0%, so the TopMetal1 straps stand 100.8 um
# apart.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 12.6 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.4 -offset 12.6 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 straps are their supply pins: the top joins them from the
# TopMetal2 straps above and adds no straps of its own.
define_pdn_grid -name partition -macro -cells fcp_probe -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the SRAMs' upright Metal4 supply pins.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -halo {1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 16.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
