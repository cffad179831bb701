# =============================================================================
# clock.tcl
# Port budgets against the built tree, then repair
# =============================================================================

source $::env(ETR_SETUP_TCL)

# Port delays now count from the mean clock arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(ETR_SDC)
estimate_parasitics -placement
repair_timing_helper
etr_apply_padding
detailed_placement
check_placement
