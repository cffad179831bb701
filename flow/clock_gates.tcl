# =============================================================================
# clock_gates.tcl
# Small clock gates drive their registers through one buffer
# =============================================================================

source $::env(ETR_ROOT)/flow/padding.tcl

# The tree builder gives every gated clock an H-tree of its own, three
# sg13g2_buf_16 for the seven registers of a context entry. A gate with at
# most one cluster of registers gets one buffer beside it instead, and the
# tree builder balances the gate as a single sink and builds nothing behind
# it. The buffer is the tree's own leaf buffer, so that the gated registers
# see a leaf delay close to that of the free ones. A gate drives two
# registers directly. The buffer is turned to face the gate only once the
# tree is built (tree.tcl). Turned before it, the pairs gave another tree,
# and global route read -0.760 ns against -0.632 ns.
set gate_buffer  sg13g2_buf_16
set cluster_size $::env(CTS_CLUSTER_SIZE)
set direct_sinks 2

set skipped {}
set buffered 0
foreach record [etr_clock_nets] {
  lassign $record net role sinks
  set gate [etr_net_driver $net]
  if {$role ne "leaf" || $gate eq "NULL" || ![etr_clock_gate $gate]} {
    continue
  }
  if {[llength $sinks] > $cluster_size} {
    continue
  }
  if {[llength $sinks] > $direct_sinks} {
    set box [$gate getBBox]
    set buffer [insert_buffer -buffer_cell $gate_buffer -net [get_nets [$net getName]] \
                  -location [list [etr_um [$box xMax]] [etr_um [$box yMin]]] \
                  -buffer_name clkgate_buffer -net_name clkgate_net]
    lappend skipped [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    incr buffered
  }
  lappend skipped [get_nets [$net getName]]
}
puts "clock gates: $buffered buffered, [llength $skipped] gated nets left to the gates"
if {[llength $skipped] > 0} {
  set_cts_config -skip_nets $skipped
}
