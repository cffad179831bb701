# =============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ETR_SETUP_TCL)
source $::env(ETR_ROOT)/flow/rebuffer.tcl

set result $::env(ECO_RESULT)
set report $::env(ECO_REPORT)

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
etr_apply_layers
etr_apply_padding

# Parasitics as sign-off extracts them, one file a corner. The finish
# stage's own extraction read the worst path 0.47 ns faster than sign-off
# did at 4c109ee, mostly from the via resistances that sign-off sets.
set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

proc etr_eco_figures {stream label} {
  puts $stream [format "%-8s slow_wns_ns %.3f  slow_tns_ns %.3f  fast_hold_ns %.3f  slow_hold_ns %.3f" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  puts $stream [format "%-8s slew_violations %d  cap_violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $stream
}
set stream [open $report w]
etr_eco_figures $stream start

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc etr_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cell places and net pins, to find what a step changed
proc etr_snapshot {} {
  set cells [dict create]
  foreach inst [[etr_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [[etr_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [etr_net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Nets of new, resized or moved cells, and nets whose pins changed, lose
# their wires so that they are routed again
proc etr_rip_up {snapshot} {
  lassign $snapshot cells nets
  set touched [dict create]
  set changed 0
  foreach inst [[etr_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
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
  foreach net [[etr_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [etr_net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed [dict size $touched]]
}

# Cells that check_placement reports
proc etr_placement_violators {file} {
  catch {check_placement -verbose -report_file_name $file}
  set names {}
  if {[file exists $file]} {
    set stream [open $file r]
    set text [read $stream]
    close $stream
    foreach {all name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} $text] {
      lappend names [string map {\\\\ \\} $name]
    }
  }
  return [lsort -unique $names]
}

# Detailed placement in which only the given cells may move. Every other
# placed cell is locked, the resizer's new cells too, and check_placement
# at the end of the stage shows whether they were left legal.
proc etr_legalize {movable} {
  set locked {}
  foreach inst [[etr_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $movable {
    set inst [[etr_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  etr_apply_padding
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set snapshot [etr_snapshot]

# The resizer builds its trees from global routes, so the routed nets'
# guides are loaded before incremental global routing starts
remove_fillers
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

# Diodes of the route stage's antenna repair can sit inside the placement
# padding of their neighbours, so those cells may move too
set misplaced [etr_placement_violators [file rootname $report]_placement_start.json]
puts $stream "misplaced_at_start [llength $misplaced]"

# Slew, capacitance, hold and setup. A repair at the flow's 20% left 15
# slew and 3 capacitance misses after rerouting at 4c109ee, so this one
# keeps 40% below the limits. Setup is repaired unless ETR_ECO_SETUP is 0,
# by resizing within each cell's footprint.
repair_design -slew_margin 40 -cap_margin 40
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
if {![info exists ::env(ETR_ECO_SETUP)] || $::env(ETR_ECO_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint -verbose
  if {[etr_remove_rebuffer_chains] > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
  }
}
etr_legalize $misplaced

lassign [etr_rip_up $snapshot] changed rerouted
global_route -end_incremental
puts $stream "changed_cells $changed  rerouted_nets $rerouted"
flush $stream

detailed_route -output_drc [file rootname $report]_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas of the rerouted nets. Their diodes are legalized and their nets
# routed again.
set antennas [check_antennas]
puts $stream "antenna_nets_after_route $antennas"
flush $stream
if {$antennas > 0} {
  set snapshot [etr_snapshot]
  global_route -start_incremental
  repair_antennas
  etr_legalize [etr_placement_violators [file rootname $report]_placement_antenna.json]
  lassign [etr_rip_up $snapshot] changed rerouted
  global_route -end_incremental
  puts $stream "antenna_round changed_cells $changed  rerouted_nets $rerouted"
  detailed_route -output_drc [file rootname $report]_drc.rpt -verbose 1
  puts $stream "antenna_nets_after_repair [check_antennas]"
  flush $stream
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of extraction, which drops the router's
# patches
write_db $result
write_sdc [file rootname $result].sdc

# Extracted parasitics of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $result].spef
write_spef $spef
read_spef $spef
etr_eco_figures $stream result
close $stream
