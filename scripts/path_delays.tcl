# =============================================================================
# path_delays.tcl
# Worst paths and slack under one parasitics source
# =============================================================================

# Inputs from the environment: ETR_ODB, ETR_SDC, ETR_CORNERS, ETR_LIBS_<corner>,
# ETR_CORNER, ETR_SOURCE, ETR_RC_TCL, ETR_SPEF, ETR_PATHS, ETR_COUNT, ETR_OUT
proc etr_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Libraries by corner
define_corners {*}[etr_env ETR_CORNERS]
foreach corner [etr_env ETR_CORNERS] {
  foreach lib [etr_env ETR_LIBS_$corner] {
    read_liberty -corner $corner $lib
  }
}

# Design and constraints
read_db [etr_env ETR_ODB]
set ::clock_tree_built 1
read_sdc [etr_env ETR_SDC]
set_propagated_clock [all_clocks]

# Parasitics
set corner [etr_env ETR_CORNER]
set source [etr_env ETR_SOURCE]
if {$source eq "extracted"} {
  read_spef -corner $corner [etr_env ETR_SPEF]
} else {
  source [etr_env ETR_RC_TCL]
  set spef_option {}
  if {[info exists ::env(ETR_ESTIMATE_SPEF)]} {
    set spef_option [list -spef_file $::env(ETR_ESTIMATE_SPEF)]
  }
  if {$source eq "placement"} {
    estimate_parasitics -placement {*}$spef_option
  } elseif {$source eq "global_route"} {
    # A database without global routes would fall back to nothing at all
    if {![grt::have_routes]} {
      error "[etr_env ETR_ODB] holds no global routes"
    }
    estimate_parasitics -global_routing {*}$spef_option
  } else {
    error "unknown parasitics source $source"
  }
}

# Whole design
set out [open [etr_env ETR_OUT] w]
puts $out "design\t[sta::worst_slack -max -corner $corner]\t[sta::total_negative_slack -max -corner $corner]\t[sta::endpoint_violation_count max]"

# Paths, in report form
proc etr_report_json {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set start [string first "\{" $text]
  if {$start < 0} {
    error "no path report for [get_full_name [get_property $end endpoint]]"
  }
  return [string map {"\n" " "} [string range $text $start end]]
}

proc etr_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "no pin or port $name"
  }
  return $pin
}

sta::set_report_path_format json
if {![info exists ::env(ETR_PATHS)]} {
  set ends [find_timing_paths -path_delay max -corner $corner -group_path_count [etr_env ETR_COUNT] \
              -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {[etr_env ETR_COUNT] - 1}]] {
    puts $out "path\t[etr_report_json $end]"
  }
} else {
  # Each path is timed again through exactly the pins that it had
  set paths [open $::env(ETR_PATHS)]
  while {[gets $paths line] >= 0} {
    set pins [lassign [split $line \t] rank]
    set through {}
    foreach name [lrange $pins 0 end-1] {
      lappend through -through [etr_pin $name]
    }
    set ends [find_timing_paths -path_delay max -corner $corner {*}$through -to [etr_pin [lindex $pins end]]]
    if {[llength $ends] != 1} {
      error "path $rank is not found under $source"
    }
    puts $out "path\t[etr_report_json [lindex $ends 0]]"
  }
  close $paths
}
close $out
