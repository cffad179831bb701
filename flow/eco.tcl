# =============================================================================
# eco.tcl
# Timing, electrical and antenna ECO on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ETR_SETUP_TCL)
source $::env(ETR_ROOT)/flow/rebuffer.tcl
source $::env(ETR_ROOT)/flow/rows.tcl
source $::env(ETR_ROOT)/flow/held.tcl
source $::env(ETR_ROOT)/flow/load_margin.tcl

set report $::env(ECO_REPORT)
set stream [open $report w]
set started [clock seconds]

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The ECO times the corners that sign-off extracts, so its corner list is
# set here and not taken from the flow's CORNERS
set spef_dir $::env(ECO_SPEF_DIR)
set corners [etr_signoff_corners $spef_dir]
set ::env(CORNERS) [lsort -unique [dict values $corners]]

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
etr_apply_layers
etr_apply_padding

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc etr_note {text} {
  puts $::stream [format "%-8s %s" $::stage $text]
  flush $::stream
}

proc etr_minutes {since} {
  return [format %.1f [expr {([clock seconds] - $since) / 60.0}]]
}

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

# Cell masters and places, and net pins, to find what a step changed
proc etr_snapshot {} {
  set cells [dict create]
  foreach inst [[etr_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[etr_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [etr_net_pins $net]
    }
  }
  return [list $cells $nets]
}

# New cells, and cells with another master or place
proc etr_changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [[etr_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]
        || [dict get $cells $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc etr_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets of changed cells, and nets whose pins changed, lose their wires so
# that they are routed again
proc etr_rip_up {snapshot} {
  set nets [lindex $snapshot 1]
  set changed [etr_changed_cells $snapshot]
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[etr_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial]
        && (![dict exists $nets $name] || [dict get $nets $name] ne [etr_net_pins $net])} {
      dict set touched $name $net
    }
  }
  etr_destroy_wires [dict values $touched]
  return [list [llength $changed] [dict size $touched]]
}

# Cells that check_placement reports
proc etr_placement_violators {file} {
  catch {check_placement -verbose -report_file_name $file}
  set names {}
  if {[file exists $file]} {
    set input [open $file r]
    set text [read $input]
    close $input
    foreach {all name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} $text] {
      lappend names [string map {\\\\ \\} $name]
    }
  }
  return $names
}

# Detailed placement in which only changed cells and the given violators
# move. Every other placed cell is locked for it.
proc etr_legalize {snapshot violators} {
  set movable [dict create]
  foreach inst [etr_changed_cells $snapshot] {
    dict set movable [$inst getName] 1
  }
  foreach name $violators {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[etr_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  etr_apply_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [dict size $movable]
}

# Router markers as {nets xlo ylo xhi yhi} in um
proc etr_drc_markers {file} {
  if {![file exists $file]} {
    error "etr_drc_markers: the router wrote no report $file"
  }
  set input [open $file r]
  set markers {}
  set nets {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line all sources]} {
      set nets [regexp -all -inline {net:(\S+)} $sources]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line \
                 all xlo ylo xhi yhi]} {
      set names {}
      foreach {match name} $nets {
        lappend names $name
      }
      lappend markers [list $names $xlo $ylo $xhi $yhi]
      set nets {}
    }
  }
  close $input
  return $markers
}

# Signal nets of a marker and of every cell within the radius of it
proc etr_marker_nets {markers radius} {
  set found [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker names xlo ylo xhi yhi
    foreach name $names {
      set net [[etr_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set found $name $net
      }
    }
    lappend boxes [list [etr_dbu [expr {$xlo - $radius}]] [etr_dbu [expr {$ylo - $radius}]] \
                        [etr_dbu [expr {$xhi + $radius}]] [etr_dbu [expr {$yhi + $radius}]]]
  }
  foreach inst [[etr_block] getInsts] {
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near xlo ylo xhi yhi
      if {[$box xMax] >= $xlo && [$box xMin] <= $xhi && [$box yMax] >= $ylo && [$box yMin] <= $yhi} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set found [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $found]
}

# Nets named in a router error, directly or by an instance pin
proc etr_message_nets {message} {
  set found [dict create]
  foreach word [regexp -all -inline {[^\s'",;()]+} $message] {
    set net [[etr_block] findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word all inst_name term_name]} {
      set inst [[etr_block] findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
        set net [[$inst findITerm $term_name] getNet]
      }
    }
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
      dict set found [$net getName] $net
    }
  }
  return [dict values $found]
}

# Detailed routing with a bound on its iterations. The ECO of 04ec660 spent
# the last ten of its 27 iterations on one Metal2 short. Nets that the
# router leaves in a marker, or names in a pin-access error (DRT-1231), are
# ripped up with the nets of every cell beside them and routed again.
set ::etr_route_iterations 13
set ::etr_rip_up_radius    5.0
set ::etr_rip_up_passes    2

# The clock nets above the leaf level are held (held.tcl).
proc etr_route {label} {
  set drc_file [file rootname $::report]_${label}_drc.rpt
  set held {}
  foreach record [etr_clock_nets] {
    lassign $record net role
    if {$role ne "leaf"} {
      lappend held [$net getName]
    }
  }
  for {set pass 0} {1} {incr pass} {
    set since [clock seconds]
    set message [etr_held_route [file rootname $::report]_${label}_$pass $drc_file \
                   $::etr_route_iterations $held]
    if {$message ne ""} {
      set nets [etr_message_nets $message]
      if {![string match *DRT-1231* $message] || [llength $nets] == 0 || $pass >= $::etr_rip_up_passes} {
        error $message
      }
      etr_note "$label pass $pass stopped by DRT-1231, [llength $nets] nets ripped up"
      etr_destroy_wires $nets
      continue
    }
    set markers [etr_drc_markers $drc_file]
    etr_note "$label pass $pass drc_markers [llength $markers] minutes [etr_minutes $since]"
    if {[llength $markers] == 0 || $pass >= $::etr_rip_up_passes} {
      return [llength $markers]
    }
    set nets [etr_marker_nets $markers $::etr_rip_up_radius]
    etr_note "$label pass $pass ripped_up_nets [llength $nets]"
    etr_destroy_wires $nets
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set stage repair
set since [clock seconds]
set snapshot [etr_snapshot]

# A fresh global route gives the resizer a route of every net. Guides read
# back from the route stage's file give it no estimates (GRT-0008), and
# they made incremental routing stop on a changed net whose boxes did not
# line up (GRT-0264).
remove_fillers

# Cells off their row's orientation
# A cell in R0 on a flipped row has its VDD pin on the VSS rail. The tree
# stage of d41eaff fixed 36 leaf buffers so, and the final report stopped
# at PSM-0069. Each gets its row's orientation where it stands, and its
# nets are routed again below.
set row_map [etr_row_map]
set reoriented 0
foreach inst [[etr_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set orient [etr_row_orient $row_map $inst]
  if {$orient eq "" || [$inst getOrient] eq $orient} {
    continue
  }
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation {*}$location
  incr reoriented
}
etr_note "reoriented_cells $reoriented"

global_route

# Nets that the repair creates or changes are estimated from their global
# routes, which the resizer keeps up to date, and every other net keeps
# sign-off's extraction, read over those estimates. Incremental routing
# starts only after the repair, since the resizer drove an edge's usage
# below zero (GRT-0228) inside it.
estimate_parasitics -global_routing
dict for {name corner} $corners {
  read_spef -corner $corner $spef_dir/$name.spef
}

puts $stream [format "%-8s %-18s %12s %12s %12s" stage corner setup_wns_ns setup_tns_ns hold_wns_ns]
puts $stream [format "%-8s %-18s %12s %12s" {} {} slew_misses cap_misses]
etr_corner_figures $stream start $corners

# Diodes of the route stage's antenna repair can sit inside the placement
# padding of their neighbours, so those cells may move too
set misplaced [etr_placement_violators [file rootname $report]_placement_start.json]
etr_note "misplaced_cells [llength $misplaced]"

# Slew, capacitance and fanout, with the flow's margins. Sign-off counts no
# antenna diode against the fanout limit, but the resizer does, so a net
# that is over the limit only by its diodes is held for this repair. The
# ECO of 438f8a9 buffered 20 such nets, and setup at the slow corner went
# from 7 missed endpoints to 115.
proc etr_liberty_fanout {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> limit]} {
    error "no default_max_fanout in $file"
  }
  return $limit
}
set fanout_limit [etr_liberty_fanout [lindex $::env(LIB_FILES) 0]]
etr_note "fanout_limit $fanout_limit"
set held {}
foreach net [[etr_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set diodes 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$diodes > 0 && $loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
    lappend held [sta::find_net [$net getName]]
  }
}
etr_note "fanout_held_nets [llength $held]"
foreach net $held {
  set_dont_touch $net
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
foreach net $held {
  unset_dont_touch $net
}

# -----------------------------------------------------------------------------
# Useful skew at the clock leaves
# -----------------------------------------------------------------------------
# The tree builder hangs the clock gates on its macro tree, which splits
# from the register tree at the root, and balances the two coarsely. On the
# routed 438f8a9 the look-ahead registers took their clock 0.33 ns before
# the walk registers that feed them and missed setup by as much, while the
# paths that they launch had 0.45 ns to spare. The cell that drives the
# clock pin of a register that misses setup, a leaf buffer or a clock gate,
# gets buffers ahead of its clock input, one at a time, while the next
# buffer raises the worse of the captured and the launched slack of the
# registers it drives, and their data and reset pins and the gate's enable
# keep the hold margin. Scan data pins are left to the hold repair that
# follows, and a leaf that drives a macro is left alone.
set skew_buffer sg13g2_buf_16
set skew_buffers_max 5
set skew_passes 2
# A first guess of one buffer's delay at the slow corner, until measured
set skew_step_guess 0.12
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc etr_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A register's or clock gate's clock pin, or a tree cell's input
proc etr_clock_input {inst} {
  set found NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        return $iterm
      }
      set found $iterm
    }
  }
  return $found
}

# Worst captured setup, launched setup and hold of a leaf's registers
proc etr_leaf_slacks {leaf registers} {
  set captured 1e9
  set launched 1e9
  set hold 1e9
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      set pin [etr_sta_pin $iterm]
      if {$name eq "D"} {
        set captured [expr {min($captured, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      } elseif {$name eq "RESET_B"} {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      } elseif {$name in {Q Q_N}} {
        set launched [expr {min($launched, [get_property $pin slack_max])}]
      }
    }
  }
  if {[etr_clock_gate $leaf]} {
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"
          && [$iterm getSigType] ni {POWER GROUND}} {
        set hold [expr {min($hold, [get_property [etr_sta_pin $iterm] slack_min])}]
      }
    }
  }
  return [list $captured $launched $hold]
}

set skewed 0
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  set leaves [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max 0 -sort_by_slack] {
    set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
    if {$iterm eq "NULL" || ![etr_clock_sink [$iterm getInst]]} {
      continue
    }
    set input [etr_clock_input [$iterm getInst]]
    set leaf [expr {$input eq "NULL" ? "NULL" : [etr_net_driver [$input getNet]]}]
    if {$leaf ne "NULL"} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  etr_note "skew pass $pass leaves [dict size $leaves]"
  dict for {name leaf} $leaves {
    set registers [etr_sinks_below $leaf]
    set macros 0
    foreach inst $registers {
      incr macros [[$inst getMaster] isBlock]
    }
    if {$macros > 0} {
      etr_note "skew_leaf $name skipped, drives $macros macros"
      continue
    }
    lassign [etr_leaf_slacks $leaf $registers] captured launched hold
    set start [list $captured $launched $hold]
    set clock_pin [etr_clock_input $leaf]
    set box [$leaf getBBox]
    set step $skew_step_guess
    set added 0
    while {$clock_pin ne "NULL" && $captured < 0 && $added < $skew_buffers_max
           && min($captured + $step, $launched - $step) > min($captured, $launched)
           && $hold - $step > $hold_margin} {
      insert_buffer -load_pins [list [etr_sta_pin $clock_pin]] -buffer_cell $skew_buffer \
        -location [list [etr_um [$box xMin]] [etr_um [$box yMin]]] \
        -buffer_name skew_eco -net_name skew_eco_net
      incr added
      lassign [etr_leaf_slacks $leaf $registers] captured launched hold
      set step [expr {($captured - [lindex $start 0]) / $added}]
    }
    incr skewed $added
    etr_note [format "skew_leaf %s registers %d buffers %d  captured %.3f to %.3f  launched %.3f to %.3f  hold %.3f to %.3f" \
      $name [llength $registers] $added [lindex $start 0] $captured [lindex $start 1] $launched [lindex $start 2] $hold]
  }
}
etr_note "skew_buffers $skewed"

# Hold
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose

# Endpoints that hold repair leaves (RSZ-0064) get up to three delay cells
# ahead of the endpoint pin alone. Path ends are dropped at the next timing
# update, so their pins are taken first. An endpoint already short of
# setup is left as it is and listed.
set delay_cell sg13g2_dlygate4sd1_1
set hold_pins {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
  lappend hold_pins [get_property $end endpoint]
}
etr_note "hold_endpoints_left [llength $hold_pins]"
foreach pin $hold_pins {
  set name [get_full_name $pin]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {$setup < 0 || $iterm eq "NULL"} {
    etr_note [format "delay_cell %s skipped  hold %.3f  setup %.3f" $name $hold $setup]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set cells 0
  while {[get_property $pin slack_min] < $hold_margin && $cells < 3} {
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
      -location [list [etr_um $x] [etr_um $y]] -buffer_name hold_eco -net_name hold_eco_net
    incr cells
  }
  etr_note [format "delay_cell %s cells %d  hold %.3f to %.3f  setup %.3f to %.3f" $name $cells \
    $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
}

# Loads over the requirements' 90% of the limit in sign-off's extraction,
# or in the resizer's estimate for a net that the ECO changed, ahead of the
# setup repair, which then sees the stronger cells and buffers
set load_libs {}
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *sg13g2_stdcell* [file tail $lib]]} {
      lappend load_libs $lib
    }
  }
}
set load_resized [etr_load_margin $load_libs $::env(CORNERS) \
  $::env(ETR_ECO_LOAD_AIM) $::env(DONT_USE_CELLS) etr_note sg13g2_buf_1]
etr_note "load_margin_cells [llength $load_resized]"
set slew_resized [etr_slew_margin $load_libs $::env(ETR_ECO_LOAD_AIM) $::env(DONT_USE_CELLS) etr_note]
etr_note "slew_margin_cells [llength $slew_resized]"

# Setup, by resizing within each cell's footprint, unless ETR_ECO_SETUP is 0
# or path search finds no path under the margin at any corner. With nothing
# to repair (RSZ-0098), repair_timing still stopped the first round of the
# third 1.2 build on the global route of a net next to the hold repair's
# buffers (GRT-0267, disconnected segments); the same round without the
# call went on with +0.066 ns at the slow corner by its estimate (run
# record "Release 1.2: third build, setup repaired after the clock-tree
# stage's hold repair"). Buffer removal merges two nets, which the
# incremental global route could not follow (GRT-0013 after 670 iterations
# in the ECO of d41eaff), so the repair keeps every buffer.
proc etr_setup_short {corners margin} {
  dict for {name corner} $corners {
    foreach end [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] {
      if {[get_property $end slack] < $margin} {
        return 1
      }
    }
  }
  return 0
}
set setup_short [etr_setup_short $corners $::env(ETR_ECO_SETUP_MARGIN)]
etr_note "setup_short $setup_short"
if {$setup_short && (![info exists ::env(ETR_ECO_SETUP)] || $::env(ETR_ECO_SETUP))} {
  repair_timing -setup -setup_margin $::env(ETR_ECO_SETUP_MARGIN) -match_cell_footprint \
    -skip_buffer_removal -verbose
  if {[etr_remove_rebuffer_chains] > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
  }
}

etr_corner_figures $stream estimate $corners

global_route -start_incremental
set moved [etr_legalize $snapshot $misplaced]
lassign [etr_rip_up $snapshot] changed rerouted
global_route -end_incremental
etr_note "changed_cells $changed  movable_cells $moved  rerouted_nets $rerouted  minutes [etr_minutes $since]"

set stage route
set drc_violations [etr_route route]

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Rerouted long nets can break the rule again, so repair, legalization and
# routing repeat for a bounded number of rounds
set stage antenna
set antenna_rounds 3
set antennas [check_antennas]
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
  set since [clock seconds]
  set snapshot [etr_snapshot]
  global_route -start_incremental
  repair_antennas
  set violators [etr_placement_violators [file rootname $report]_placement_antenna_$round.json]
  set moved [etr_legalize $snapshot $violators]
  lassign [etr_rip_up $snapshot] changed rerouted
  global_route -end_incremental
  set drc_violations [etr_route antenna_$round]
  set before $antennas
  set antennas [check_antennas]
  etr_note "round $round antenna_nets $before to $antennas  changed_cells $changed  movable_cells $moved  rerouted_nets $rerouted  minutes [etr_minutes $since]"
}

# -----------------------------------------------------------------------------
# Fill and result
# -----------------------------------------------------------------------------
set stage result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of any extraction, which drops the
# router's patches
set result $::env(ECO_RESULT)
write_db $result
write_sdc [file rootname $result].sdc

etr_note "antenna_nets $antennas  drc_violations $drc_violations  minutes [etr_minutes $started]"
close $stream
