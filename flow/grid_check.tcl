# =============================================================================
# grid_check.tcl
# Spare cells and the supply connectivity of the fresh grid
# =============================================================================

source $::env(ETR_ROOT)/flow/spares.tcl

# Every rail, macro pin and spare cell must reach the TopMetal1 pins. The
# other cells are not placed yet.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
