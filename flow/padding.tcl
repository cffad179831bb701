# =============================================================================
# padding.tcl
# Rule padding for every legalizing step
# =============================================================================

source $::env(ETR_SETUP_TCL)
etr_apply_padding
