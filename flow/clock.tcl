# =============================================================================
# clock.tcl
# Port budgets against the built tree, then repair
# =============================================================================

source $::env(ETR_SETUP_TCL)
source $::env(ETR_ROOT)/flow/rebuffer.tcl

# Port delays now count from the mean clock arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(ETR_SDC)
estimate_parasitics -placement

# Setup first, bounded, since the bin loop stalls it; hold after it
repair_timing_helper -setup -max_iterations 600
if {[etr_remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_design_helper
}
repair_timing_helper -hold
etr_apply_padding
detailed_placement
check_placement
