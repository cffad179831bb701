# =============================================================================
# setup.tcl
# Project Tcl library shared by the flow steps
# =============================================================================

# Generated rules
source $::env(ETR_RULES_TCL)

# Floorplan figures (um)
set ::etr_macro_keepout     10.0
set ::etr_north_row         {u_ibuf u_ctx0 u_ctx1 u_mbuf u_obuf}
set ::etr_south_row         {u_nbr0 u_nbr1 u_nbr2}
set ::etr_south_channel     80.0
set ::etr_minimum_channel   40.0
set ::etr_site_width        0.48

proc etr_block {} {
  return [ord::get_db_block]
}

proc etr_um {dbu} {
  return [expr {double($dbu) / [[etr_block] getDbUnitsPerMicron]}]
}

proc etr_dbu {um} {
  return [expr {round($um * [[etr_block] getDbUnitsPerMicron])}]
}

proc etr_core_box {} {
  set box [[etr_block] getCoreArea]
  return [list [etr_um [$box xMin]] [etr_um [$box yMin]] [etr_um [$box xMax]] [etr_um [$box yMax]]]
}

proc etr_die_box {} {
  set box [[etr_block] getDieArea]
  return [list [etr_um [$box xMin]] [etr_um [$box yMin]] [etr_um [$box xMax]] [etr_um [$box yMax]]]
}

# Macro by the instance name of its wrapper, wherever the hierarchy puts it
proc etr_macro {name} {
  set found {}
  foreach inst [[etr_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set parts [split [string map {/ . \\ {}} [$inst getName]] .]
    if {[lsearch -exact $parts $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "etr_macro: $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Clock pins of every macro, as timing objects
proc etr_macro_clock_pins {} {
  set pins {}
  foreach inst [[etr_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc etr_snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Macro slots as {name x y orientation width height}, the north row flush
# with the core's top edge and spread evenly to both ends, the south row from
# the west end
proc etr_macro_slots {} {
  lassign [etr_core_box] core_lx core_ly core_ux core_uy
  set slots {}

  set widths 0.0
  foreach name $::etr_north_row {
    set master [[etr_macro $name] getMaster]
    set width($name) [etr_um [$master getWidth]]
    set height($name) [etr_um [$master getHeight]]
    set widths [expr {$widths + $width($name)}]
  }
  set gaps [expr {[llength $::etr_north_row] - 1}]
  set channel [expr {($core_ux - $core_lx - $widths) / $gaps}]
  if {$channel < $::etr_minimum_channel} {
    error "etr_macro_slots: north channels of [format %.1f $channel] um are under $::etr_minimum_channel um"
  }
  set x $core_lx
  foreach name $::etr_north_row {
    set slot_x [etr_snap $x $::etr_site_width]
    if {$name eq [lindex $::etr_north_row end]} {
      set slot_x [etr_snap [expr {$core_ux - $width($name)}] $::etr_site_width]
    }
    set slot_y [etr_snap [expr {$core_uy - $height($name)}] 0.005]
    lappend slots [list $name $slot_x $slot_y R0 $width($name) $height($name)]
    set x [expr {$x + $width($name) + $channel}]
  }

  set x $core_lx
  foreach name $::etr_south_row {
    set master [[etr_macro $name] getMaster]
    set width($name) [etr_um [$master getWidth]]
    set height($name) [etr_um [$master getHeight]]
    lappend slots [list $name [etr_snap $x $::etr_site_width] $core_ly MX $width($name) $height($name)]
    set x [expr {$x + $width($name) + $::etr_south_channel}]
  }
  if {$x - $::etr_south_channel > $core_ux} {
    error "etr_macro_slots: the south row does not fit the core"
  }
  return $slots
}

proc etr_slot {name} {
  foreach slot [etr_macro_slots] {
    if {[lindex $slot 0] eq $name} {
      return $slot
    }
  }
  error "etr_slot: no slot for $name"
}

# Padding, applied in every session that legalizes
proc etr_apply_padding {} {
  set masters {}
  foreach name $::etr_padded_masters {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend masters $name
    }
  }
  set_placement_padding -masters $masters -left $::etr_padding_sites -right $::etr_padding_sites
}

# Clock trunks on Metal4 and Metal5, leaf nets down to their pins
proc etr_apply_layers {} {
  set_routing_layers -signal $::etr_signal_layers -clock $::etr_clock_layers
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Spare cells and their ties are named spare_NN_kind by flow/spares.tcl;
# scripts/spare_names.py holds the same rule for the project's checks
proc etr_spare {inst} {
  return [regexp {^spare_[0-9]+_} [$inst getName]]
}

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# The walk goes from the clock ports through buffers, inverters and clock
# gates, as the trunk measure walks it. Registers and macros are the sinks.
proc etr_clock_sink {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] in {Q Q_N}} {
      return 1
    }
  }
  return 0
}

proc etr_clock_gate {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
  return [expr {$inputs > 1}]
}

proc etr_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Sink pins and tree cells on a clock net, and the nets that the cells drive
proc etr_clock_loads {net} {
  set sinks {}
  set cells {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[etr_clock_sink $inst]} {
      lappend sinks $iterm
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && [$next getITermCount] + [$next getBTermCount] > 1} {
        lappend cells $inst
        lappend nets $next
      }
    }
  }
  return [list $sinks $cells $nets]
}

# Registers and macros below a tree cell, through buffers and gates
proc etr_sinks_below {cell} {
  set sinks {}
  set work [list [etr_output_net $cell]]
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    lassign [etr_clock_loads $net] net_sinks cells nets
    foreach sink $net_sinks {
      lappend sinks [$sink getInst]
    }
    lappend work {*}$nets
  }
  return $sinks
}

# Clock nets as {net role sinks cells}, with the register and macro clock
# pins and the tree cells that drive a load. A net with a sink is a leaf
# net, one without is a trunk net, and a clock gate's trunk net into a
# single cell that drives a leaf net is the gate's hop. Dummy loads of the
# tree builder are neither.
proc etr_clock_nets {} {
  set work {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[etr_block] findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend work [$bterm getNet]
      }
    }
  }
  if {[llength $work] == 0} {
    error "etr_clock_nets: no clock port with a net"
  }
  set roles [dict create]
  set records {}
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $roles [$net getName]]} {
      continue
    }
    lassign [etr_clock_loads $net] sinks cells nets
    lappend work {*}$nets
    set role [expr {[llength $sinks] > 0 ? "leaf" : "trunk"}]
    dict set roles [$net getName] $role
    lappend records [list $net $role $sinks $cells]
  }

  set result {}
  foreach record $records {
    lassign $record net role sinks cells
    set driver [etr_net_driver $net]
    if {$role eq "trunk" && [llength $cells] == 1 && $driver ne "NULL" && [etr_clock_gate $driver]} {
      set load_net [etr_output_net [lindex $cells 0]]
      if {$load_net ne "NULL" && [dict get $roles [$load_net getName]] eq "leaf"} {
        set role hop
      }
    }
    lappend result [list $net $role $sinks $cells]
  }
  return $result
}

proc etr_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Reserved bands within a margin (um) of a box's rows
proc etr_in_band {y_low y_high margin} {
  foreach band $::etr_bands {
    lassign $band band_low band_high
    if {$y_low < $band_high + $margin && $band_low - $margin < $y_high} {
      return 1
    }
  }
  return 0
}

# Sign-off corners by their extraction files, each mapped to the flow corner
# whose Liberty list holds its standard-cell view
proc etr_signoff_corners {spef_dir} {
  set corners [dict create]
  foreach spef [lsort [glob -nocomplain -directory $spef_dir *.spef]] {
    set name [file rootname [file tail $spef]]
    set found {}
    foreach key [array names ::env *_LIB_FILES] {
      foreach lib $::env($key) {
        if {[string match *_$name.lib $lib]} {
          lappend found [string tolower [string range $key 0 end-10]]
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      error "etr_signoff_corners: $name matches [llength $found] flow corners"
    }
    dict set corners $name [lindex $found 0]
  }
  if {[dict size $corners] == 0} {
    error "etr_signoff_corners: no extraction in $spef_dir"
  }
  return $corners
}

# Slack at each sign-off corner, then electrical misses over all corners
proc etr_corner_figures {stream stage corners} {
  dict for {name corner} $corners {
    puts $stream [format "%-8s %-18s %12.3f %12.3f %12.3f" $stage $name \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts $stream [format "%-8s %-18s %12d %12d" $stage electrical \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $stream
}
