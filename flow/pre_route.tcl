# =============================================================================
# pre_route.tcl
# Padding, layers and clock rules before global routing
# =============================================================================

# The floorplan stores the layer adjustments in the database, and routing
# takes them again here so that a change reaches a routed database without a
# new placement
source $::env(ETR_ROOT)/flow/padding.tcl
source $::env(ETR_ROOT)/flow/layers.tcl

# -----------------------------------------------------------------------------
# Clock trunk rule
# -----------------------------------------------------------------------------
# The global router holds a clock net to the clock layers only when the net
# has a non-default rule wider than one track, and gave trunk nets without
# one Metal3 guides. Every trunk net gets CLOCK_TRUNK, at double spacing,
# in place of the tree builder's rules. A clock gate's hop to its own
# buffer keeps the default rule, because it is pin access only and gated
# branch roots with the rule made global routing diverge in the packed bin
# loop. Leaf nets carry no rule.
if {[[etr_block] findNonDefaultRule CLOCK_TRUNK] eq "NULL"} {
  create_ndr -name CLOCK_TRUNK -spacing {Metal1:Metal5 *2}
}
set trunk_rule [[etr_block] findNonDefaultRule CLOCK_TRUNK]

set counts [dict create trunk 0 hop 0 leaf 0]
foreach record [etr_clock_nets] {
  lassign $record net role
  if {$role eq "trunk"} {
    $net setNonDefaultRule $trunk_rule
  } else {
    $net setNonDefaultRule NULL
  }
  dict incr counts $role
}
puts "clock rule: [dict get $counts trunk] trunk nets, [dict get $counts hop] gate hops and\
      [dict get $counts leaf] leaf nets at the default"
