# =============================================================================
# handoff_model.tcl
# Liberty timing model of the block, one corner
# =============================================================================

# Arguments come from the environment: ETR_LIBS, ETR_ODB, ETR_SPEF, ETR_SDC,
# ETR_LIBRARY, ETR_LIBERTY. Only one corner is loaded, since with several the
# fast view takes the slow corner's clock-to-output.
foreach lib $::env(ETR_LIBS) {
  read_liberty $lib
}
read_db $::env(ETR_ODB)
read_spef $::env(ETR_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(ETR_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# write_timing_model adds the clocks' source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ETR_LIBRARY) -cell_name hibbing_etr $::env(ETR_LIBERTY)
