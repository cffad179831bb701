# =============================================================================
# eco.tcl
# Timing ECO on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ETR_SETUP_TCL)

set result $::env(ECO_RESULT)
set report $::env(ECO_REPORT)

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
etr_apply_layers
etr_apply_padding

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set stream [open $report w]
puts $stream "start  slow_wns_ns [format %.3f [sta::worst_slack -max -corner slow]]\
  slow_tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]\
  fast_hold_ns [format %.3f [sta::worst_slack -min -corner fast]]"

# Places before the change
set before [dict create]
foreach inst [[etr_block] getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Unchanged cells stay where they are
set locked {}
foreach inst [[etr_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new, resized or moved cells are routed again
set touched [dict create]
set changed 0
foreach inst [[etr_block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getMaster] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts $stream "changed_cells [format %d $changed]  rerouted_nets [dict size $touched]"

detailed_route -output_drc [file rootname $report]_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $stream "result slow_wns_ns [format %.3f [sta::worst_slack -max -corner slow]]\
  slow_tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]\
  fast_hold_ns [format %.3f [sta::worst_slack -min -corner fast]]"
close $stream

write_db $result
write_sdc [file rootname $result].sdc
