# =============================================================================
# scan_seed.tcl
# Scan chains in name order ahead of global placement
# =============================================================================

set ::etr_scan_order name
source $::env(ETR_ROOT)/flow/scan_stitch.tcl
unset ::etr_scan_order
