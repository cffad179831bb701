# =============================================================================
# loop_place.tcl
# Scan chains in name order and the placement regions
# =============================================================================

source $::env(ETR_ROOT)/flow/scan_seed.tcl
source $::env(ETR_ROOT)/flow/loop_region.tcl
