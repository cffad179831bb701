# =============================================================================
# pre_place.tcl
# Scan chains in name order and the bin loop region
# =============================================================================

source $::env(ETR_ROOT)/flow/scan_seed.tcl
source $::env(ETR_ROOT)/flow/regions.tcl
