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

# Setup first, bounded, since the bin loop stalls it
repair_timing_helper -setup -max_iterations 600
if {[etr_remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_design_helper
}
etr_apply_padding
detailed_placement

# -----------------------------------------------------------------------------
# Hold against global-route parasitics
# -----------------------------------------------------------------------------
# Hold is repaired on a trial global route, not on the placement estimate.
# That estimate gives every wire the platform's mean resistance, about three
# times that of the Metal4 and Metal5 that long nets and the clock trunks take,
# so it read the register trees up to 0.3 ns late against the macro trees and
# the long nets into the SRAM pins up to 0.3 ns slow. Repair on it left 18
# SRAM inputs missing hold at sign-off, against its own 0.05 ns margin. The
# global-route stage routes again from this placement.
source $::env(ETR_ROOT)/flow/pre_route.tcl
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# The global route still reads the macro clock branches, long wires with a
# non-default rule, up to 0.1 ns early against sign-off's extraction, so the
# macro clock pins get that much more hold uncertainty during repair only.
set macro_clocks [etr_macro_clock_pins]
set_clock_uncertainty -hold $::env(ETR_MACRO_HOLD_UNCERTAINTY) $macro_clocks
repair_timing_helper -hold
unset_clock_uncertainty -hold $macro_clocks
etr_apply_padding
detailed_placement
check_placement

# Electrical limits after repair
report_check_types -max_slew -max_capacitance -violators
