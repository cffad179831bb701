# =============================================================================
# eco.tcl
# Metal-only change on the final database
# =============================================================================

# Reads the final database and an edit script named by ECO_EDITS, then routes
# the touched nets again, following the round of an engineering change order.
source $::env(ETR_SETUP_TCL)

if {![info exists ::env(ECO_EDITS)]} {
  error "eco.tcl: ECO_EDITS names no edit script"
}
read_db $::env(ECO_START)
read_sdc $::env(ETR_SDC)
etr_apply_layers
etr_apply_padding

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
global_route -end_incremental
detailed_route
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULT)
