# =============================================================================
# electrical_margin.tcl
# Slews and loads above a share of their limits
# =============================================================================

# Inputs from the environment: ETR_ODB, ETR_LIBS, ETR_SDC, ETR_SPEF, ETR_SHARE,
# ETR_OUT
proc etr_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

foreach name {ETR_ODB ETR_SDC ETR_SPEF} {
  if {![file readable [etr_env $name]]} {
    error "$name: no file [etr_env $name]"
  }
}

# Design, constraints and parasitics of one corner
foreach lib [etr_env ETR_LIBS] {
  read_liberty $lib
}
read_db [etr_env ETR_ODB]
set ::clock_tree_built 1
read_sdc [etr_env ETR_SDC]
set_propagated_clock [all_clocks]
read_spef [etr_env ETR_SPEF]

# Liberty readers of the ECO's load and slew steps
source [file join [file dirname [info script]] .. flow load_margin.tcl]
set cell_libs {}
foreach lib [etr_env ETR_LIBS] {
  if {[string match *sg13g2_stdcell* [file tail $lib]]} {
    lappend cell_libs $lib
  }
}
if {[llength $cell_libs] == 0} {
  error "no standard-cell Liberty file in ETR_LIBS"
}

# Slews against a design limit at the share of the standard cells' own
# limit, which is the same for every input. OpenSTA takes the tighter of a
# design limit and a Liberty pin limit, so a macro pin keeps its own, lower
# limit and is judged at that.
set share [etr_env ETR_SHARE]
set_max_transition [expr {$share * [etr_liberty_slew_limit $cell_libs]}] [current_design]
set out [etr_env ETR_OUT]
report_check_types -max_slew -violators > $out
set slews [sta::max_slew_violation_count]

# Loads against each standard cell's own limit
lassign [etr_liberty_limits $cell_libs] limits footprints
set shares {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $limits $key]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "no timing net for [$net getName]"
    }
    set load [$sta_net capacitance [sta::cmd_scene] max]
    set limit [expr {[dict get $limits $key] * 1e-12}]
    lappend shares [list [expr {$load / $limit}] [$inst getName]/[[$iterm getMTerm] getName] \
      $key [expr {$load * 1e15}] [expr {$limit * 1e15}]]
  }
}
if {[llength $shares] == 0} {
  error "no standard-cell driver was measured"
}
set shares [lsort -real -decreasing -index 0 $shares]
set loads 0
set report [open $out a]
puts $report "\nlargest loads as a share of each driver's limit\n"
foreach entry [lrange $shares 0 19] {
  lassign $entry ratio pin key load limit
  puts $report [format "%-40s %-24s %8.1f fF %8.1f fF %6.1f%%" $pin [lindex [split $key /] 0] $load $limit [expr {100 * $ratio}]]
}
close $report
foreach entry $shares {
  if {[lindex $entry 0] > $share} {
    incr loads
  }
}

lassign [lindex $shares 0] ratio pin
puts [format "electrical_margin share %s drivers %d worst_load %.1f%% %s slew_over %d load_over %d" \
  $share [llength $shares] [expr {100 * $ratio}] $pin $slews $loads]
