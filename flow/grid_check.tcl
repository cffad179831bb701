# =============================================================================
# grid_check.tcl
# Supply connectivity of the fresh grid
# =============================================================================

# Every rail and macro pin must reach the TopMetal1 pins. Cells are not placed yet.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
