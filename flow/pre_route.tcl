# =============================================================================
# pre_route.tcl
# Padding and layer capacity ahead of global routing
# =============================================================================

# The floorplan stores the layer adjustments in the database, and routing
# takes them again here so that a change reaches a routed database without a
# new placement
source $::env(ETR_ROOT)/flow/padding.tcl
source $::env(ETR_ROOT)/flow/layers.tcl
