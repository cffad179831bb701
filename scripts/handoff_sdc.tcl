# =============================================================================
# handoff_sdc.tcl
# Constraints of one mode resolved on the final database
# =============================================================================

# Arguments come from the environment: ETR_CORNERS, ETR_LIBS_<corner>,
# ETR_SPEF_<corner>, ETR_ODB, ETR_SDC, ETR_SDC_OUT. Every corner is loaded, so
# that each budget's reference register lies near the mean at all of them.
define_corners {*}$::env(ETR_CORNERS)
foreach corner $::env(ETR_CORNERS) {
  foreach lib $::env(ETR_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ETR_ODB)
foreach corner $::env(ETR_CORNERS) {
  read_spef -corner $corner $::env(ETR_SPEF_$corner)
}

set ::clock_tree_built 1
foreach sdc $::env(ETR_SDC) {
  source $sdc
}
write_sdc -no_timestamp -digits 4 $::env(ETR_SDC_OUT)
