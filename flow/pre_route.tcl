# =============================================================================
# pre_route.tcl
# Padding and layer capacity ahead of global routing
# =============================================================================

# The floorplan stores the layer adjustments in the database, and routing
# takes them again here so that a change reaches a routed database without a
# new placement
source $::env(ETR_ROOT)/flow/padding.tcl
source $::env(ETR_ROOT)/flow/layers.tcl

# Gated branch roots
# The tree builder gives the root net of every clock gate's branch a
# non-default rule. Those nets reach at most eight registers next to the
# gate, and in the packed bin loop the router counted each of them as one
# gcell edge of about 200 tracks. The rule is kept on the main trees only.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match "*gated_clk*" [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rule cleared on $cleared gated clock nets"
