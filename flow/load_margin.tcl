# =============================================================================
# load_margin.tcl
# Drivers whose load is near the Liberty limit take a stronger cell of the
# same footprint
# =============================================================================
# The requirements ask for every load and slew within 90% of its limit at
# every corner. The flow's repair_design judges loads on estimated wires:
# on the routed release 1.2 build, place45549/X (sg13g2_buf_1, two loads)
# drove 272.1 fF of sign-off's extraction at the slow corner against a
# limit of 300 fF, 90.7%, although the placement repair had a 30% margin
# (run record "Release 1.2: spare cells from an empty build"). The ECO
# reads sign-off's extraction, so it checks each driver there.

# Output pin limits and footprints of the standard cells in Liberty files:
# a dict of cell/pin to the smallest limit over the files (pF), and a dict
# of cell to footprint. An output pin without max_capacitance takes the
# library's default_max_capacitance.
proc etr_liberty_limits {files} {
  set limits [dict create]
  set footprints [dict create]
  foreach file $files {
    set stream [open $file r]
    set default ""
    set cell ""
    set pin ""
    set outputs [dict create]
    set given [dict create]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
      } elseif {[regexp {^\s*cell_footprint\s*:\s*"?([A-Za-z0-9_]+)"?} $line -> footprint]} {
        dict set footprints $cell $footprint
      } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output"?} $line]} {
        dict set outputs $cell/$pin 1
      } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set given $cell/$pin $value
      }
    }
    close $stream
    if {$default eq "" || [dict size $outputs] == 0} {
      error "etr_liberty_limits: no default_max_capacitance or no output pin in $file"
    }
    foreach key [dict keys $outputs] {
      set limit [expr {[dict exists $given $key] ? [dict get $given $key] : $default}]
      if {![dict exists $limits $key] || $limit < [dict get $limits $key]} {
        dict set limits $key $limit
      }
    }
  }
  return [list $limits $footprints]
}

# A name matches one of the glob patterns
proc etr_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The cell of a footprint, not on the don't-use list, with the smallest
# limit on the given output pin that holds the load at aim, or ""
proc etr_load_cell {limits footprints footprint port load aim dont_use} {
  set choice ""
  dict for {other other_footprint} $footprints {
    if {$other_footprint ne $footprint || ![dict exists $limits $other/$port]
        || [etr_matches_any $other $dont_use]} {
      continue
    }
    set other_limit [dict get $limits $other/$port]
    if {$load <= $aim * $other_limit && ($choice eq "" || $other_limit < [dict get $limits $choice/$port])} {
      set choice $other
    }
  }
  return $choice
}

# Each signal net's driver whose load at any of the scenes is above aim
# times its limit is replaced by the cell of its footprint with the
# smallest limit that holds the load at aim. Where no cell of the footprint
# holds it, a buffer of buffer's footprint (output X) that holds it is
# put after the driver, at the driver's place, to drive the net's loads.
# Clock nets are reported and left alone, since a stronger tree cell moves
# the skew. Returns the names of the drivers that were replaced or
# buffered; notes go through the note procedure. Needs etr_um of
# flow/setup.tcl.
proc etr_load_margin {lib_files scenes aim dont_use note buffer} {
  lassign [etr_liberty_limits $lib_files] limits footprints
  if {![dict exists $footprints $buffer]} {
    error "etr_load_margin: no footprint for $buffer"
  }
  set buffer_footprint [dict get $footprints $buffer]
  set replaced {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set port [[$driver getMTerm] getName]
    if {![dict exists $limits $cell/$port]} {
      continue
    }
    set limit [dict get $limits $cell/$port]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "etr_load_margin: no timing net for [$net getName]"
    }
    set load 0.0
    foreach scene $scenes {
      set value [expr {[$sta_net capacitance [sta::find_scene $scene] max] * 1e12}]
      if {$value > $load} {
        set load $value
      }
    }
    if {$load <= $aim * $limit} {
      continue
    }
    set text [format "%s/%s %s load %.1f fF limit %.1f fF" [$inst getName] $port $cell \
      [expr {$load * 1e3}] [expr {$limit * 1e3}]]
    if {[$net getSigType] eq "CLOCK" || [$inst isDoNotTouch] || [$net isDoNotTouch]} {
      {*}$note "load_margin $text left, clock or dont_touch"
      continue
    }
    set choice ""
    if {[dict exists $footprints $cell]} {
      set choice [etr_load_cell $limits $footprints [dict get $footprints $cell] $port $load $aim $dont_use]
    }
    if {$choice ne ""} {
      replace_cell [$inst getName] $choice
      lappend replaced [$inst getName]
      {*}$note "load_margin $text to $choice"
      continue
    }
    set choice [etr_load_cell $limits $footprints $buffer_footprint X $load $aim $dont_use]
    if {$choice eq ""} {
      {*}$note "load_margin $text left, no cell or buffer holds it"
      continue
    }
    lassign [$inst getLocation] x y
    set before [llength [[ord::get_db_block] getInsts]]
    insert_buffer -net $sta_net -buffer_cell $choice \
      -location [list [etr_um $x] [etr_um $y]] \
      -buffer_name load_eco -net_name load_eco_net
    if {[llength [[ord::get_db_block] getInsts]] != $before + 1} {
      error "etr_load_margin: no buffer was inserted after [$inst getName]"
    }
    lappend replaced [$inst getName]
    {*}$note "load_margin $text buffered by $choice"
  }
  return $replaced
}

# The smallest default_max_transition of the Liberty files (ns)
proc etr_liberty_slew_limit {files} {
  set limit ""
  foreach file $files {
    set stream [open $file r]
    set text [read $stream]
    close $stream
    if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
      error "etr_liberty_slew_limit: no default_max_transition in $file"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# Slews near the limit
# A weak driver on a long net can be far below its load limit and still
# near the slew limit: on the signed-off release 1.2 database an
# sg13g2_nor4_1 with 87 fF (29% of its load limit) gave its load 2.274 ns
# against 2.507 ns at the slow corner (run record "Release 1.2: sign-off of
# the third build"). Each signal net whose slowest pin is above aim times
# the library's default_max_transition, which every standard-cell input
# has, takes the next drive strength of its driver's footprint. Returns the
# names of the resized drivers.
proc etr_slew_margin {lib_files aim dont_use note} {
  set limit [etr_liberty_slew_limit $lib_files]
  lassign [etr_liberty_limits $lib_files] limits footprints
  set resized {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set drivers {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set value [get_property $pin slew_max]
      if {[string is double -strict $value] && $value > $slew} {
        set slew $value
      }
    }
    if {[llength $drivers] != 1 || $slew <= $aim * $limit} {
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    set cell [[$inst getMaster] getName]
    set text [format "%s %s slew %.3f ns limit %.3f ns" [$inst getName] $cell $slew $limit]
    if {[$inst isDoNotTouch] || [$net isDoNotTouch] || ![dict exists $footprints $cell]
        || ![regexp {_([0-9]+)$} $cell -> drive]} {
      {*}$note "slew_margin $text left, dont_touch or no footprint"
      continue
    }
    set footprint [dict get $footprints $cell]
    set choice ""
    dict for {other other_footprint} $footprints {
      if {$other_footprint ne $footprint || [etr_matches_any $other $dont_use]
          || ![regexp {_([0-9]+)$} $other -> other_drive] || $other_drive <= $drive} {
        continue
      }
      if {$choice eq "" || $other_drive < $choice_drive} {
        set choice $other
        set choice_drive $other_drive
      }
    }
    if {$choice eq ""} {
      {*}$note "slew_margin $text left, no stronger cell of its footprint"
      continue
    }
    replace_cell [$inst getName] $choice
    lappend resized [$inst getName]
    {*}$note "slew_margin $text to $choice"
  }
  return $resized
}
