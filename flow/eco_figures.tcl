# =============================================================================
# eco_figures.tcl
# ECO result timed with sign-off's extraction
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ETR_SETUP_TCL)

set spef_dir $::env(ECO_SPEF_DIR)
set corners [etr_signoff_corners $spef_dir]
set ::env(CORNERS) [lsort -unique [dict values $corners]]

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
dict for {name corner} $corners {
  read_spef -corner $corner $spef_dir/$name.spef
}

set stream [open $::env(ECO_REPORT) a]
etr_corner_figures $stream end $corners
close $stream
