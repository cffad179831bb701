# =============================================================================
# layers.tcl
# Routing layers and global-route capacity
# =============================================================================

source $::env(ETR_SETUP_TCL)

# Metal2 is crowded by cell pins and the macros' pin rows. It is derated by
# 0.5, not 0.65, so that global routing leaves it more room than the stock
# derating. With the logic placed at a density of 0.66, global routing at
# 1acbd10 used 54.5% of Metal2 with no overflow.
set_global_routing_layer_adjustment Metal2 0.5
# Metal3 is derated by 0.25, not the usual 0.5. A quarter of Metal5 is
# reserved, so signals must leave the rest of Metal5 to the clock trunks,
# whose only horizontal layer it is.
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

etr_apply_layers
