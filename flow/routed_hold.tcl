# =============================================================================
# routed_hold.tcl
# Hold repair on the global route
# =============================================================================

source $::env(ETR_SETUP_TCL)

# The clock-tree stage repaired hold on a trial route of its own placement.
# Its delay cells and their legalization change that route, so hold is
# repaired once more on the wires that detailed routing will follow.
estimate_parasitics -global_routing
set macro_clocks [etr_macro_clock_pins]
set_clock_uncertainty -hold $::env(ETR_MACRO_HOLD_UNCERTAINTY) $macro_clocks
repair_timing_helper -hold
unset_clock_uncertainty -hold $macro_clocks

# Reroute what the repair touched
global_route -start_incremental
etr_apply_padding
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
