# =============================================================================
# clock.tcl
# Port budgets against the built tree, then repair
# =============================================================================

source $::env(ETR_SETUP_TCL)
source $::env(ETR_ROOT)/flow/rebuffer.tcl

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(ETR_SDC)
estimate_parasitics -placement

# Setup repair, bounded because the bin loop stalls it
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
# Hold is repaired on a trial global route, not on the placement estimate,
# which gives every wire the platform's mean resistance. That is about three
# times the resistance of the Metal4 and Metal5 that long nets and clock
# trunks take, and repair on it left 18 SRAM inputs missing hold at sign-off.
# The global-route stage routes again from this placement.
source $::env(ETR_ROOT)/flow/pre_route.tcl
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# The global route reads the macro clock branches up to 0.13 ns early
# against sign-off's extraction, so the macro clock pins get more hold
# uncertainty during repair only
set macro_clocks [etr_macro_clock_pins]
set_clock_uncertainty -hold $::env(ETR_MACRO_HOLD_UNCERTAINTY) $macro_clocks
repair_timing_helper -hold -max_iterations $::env(ETR_CTS_HOLD_ITERATIONS)
unset_clock_uncertainty -hold $macro_clocks
etr_apply_padding
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Setup again after the hold repair's legalization
# -----------------------------------------------------------------------------
# The hold buffers at the macros' data and address pins crowd the rows under
# the macros, and legalization moved the logic there: in the second empty
# build of release 1.2 the output buffer's write pointer logic under its
# macro moved up to 120 um, and its path from the core bridge read -4.2 ns
# at the ECO's start, where the setup repair above had left +0.032 ns (run
# record "Release 1.2: second empty build, with the ECO's load step").
# Setup is repaired again on the placement estimate, keeping every buffer so
# that no hold buffer is removed; the global-route stage repairs hold again.
# In a trial on that build's placement this repair began at -4.172 ns on
# the output buffer's Gray pointer and ended at +0.050 ns in 32 seconds.
# It aims at the placement stage's margin, not the stage's 0.05 ns: the
# trial's global route read 1.15 ns below this repair's end by path search
# with the calibrated parasitics, and the first 1.2 build's 0.61 ns below.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(ETR_CTS_SETUP_MARGIN) -skip_buffer_removal \
  -max_iterations 600
etr_apply_padding
detailed_placement
check_placement

# Electrical limits after repair
report_check_types -max_slew -max_capacitance -violators
