# =============================================================================
# layers.tcl
# Routing layers and global-route capacity
# =============================================================================

source $::env(ETR_SETUP_TCL)

# Metal2 is crowded by cell pins and the macros' pin rows
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

etr_apply_layers
