# =============================================================================
# held.tcl
# Detailed routing of the ECO with the clock trunk wire held
# =============================================================================

# The ECO's detailed route on the routed 438f8a9 was asked to route 84 nets
# again, yet changed the wire of 284 clock trunk nets, which left 2,351 um
# more of them below Metal4 (run record "Clock trunk share by net"). The
# router moves neighbours and trunks, and fixed wire types do not stop it.
# Here the ECO's detailed route runs in a scratch session read from the
# DEF, in which the held nets are special, with their wire as special
# wire, which the router treats as fixed. Every other net routes as in the
# ECO's own session. The nets whose routing the scratch session changed are
# then taken from its DEF into this database.
#
# The held nets are the clock nets above the leaf level. A first form held
# every routed net: on the release database its pass 0 left 43 markers of
# 84 routed nets, and its pass 1 had 114 after five iterations and 40 at its
# end, since a new route could not push any neighbour aside.

# -----------------------------------------------------------------------------
# DEF routes into the database
# -----------------------------------------------------------------------------
# Routing statements of one net's lines: {layer taper tokens} each. The
# routing runs from "+ ROUTED" to the next property or the semicolon.
proc etr_def_statements {lines} {
  set tokens [regexp -all -inline {\S+} [join $lines " "]]
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 1 || [lindex $tokens [expr {$start - 1}]] ne "+"} {
    return {}
  }
  set statements {}
  set current {}
  foreach token [lrange $tokens [expr {$start + 1}] end] {
    if {$token in {+ ;}} {
      break
    }
    if {$token eq "NEW"} {
      lappend statements $current
      set current {}
      continue
    }
    lappend current $token
  }
  lappend statements $current
  set result {}
  foreach statement $statements {
    set layer [lindex $statement 0]
    set taper 0
    if {[lindex $statement 1] eq "TAPER"} {
      set taper 1
      set statement [lreplace $statement 1 1]
    }
    lappend result [list $layer $taper [lrange $statement 1 end]]
  }
  return $result
}

# Wire of a net from its DEF routing statements, in the form that
# OpenROAD's DEF writer gives: points ( x y [ext] ) with * for a repeated
# coordinate, a via name after a point, or RECT ( dx1 dy1 dx2 dy2 )
proc etr_encode_wire {net statements} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set rule [$net getNonDefaultRule]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $statements] == 0} {
    return 0
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    lassign $statement layer_name taper tokens
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "etr_encode_wire: no layer $layer_name in [$net getName]"
    }
    if {$rule ne "NULL" && !$taper && [$rule getLayerRule $layer] ne "NULL"} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set x ""
    set y ""
    set i 0
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set close [lsearch -start $i $tokens ")"]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        set i [expr {$close + 1}]
        lassign $values px py ext
        if {$px ne "*"} {
          set x $px
        }
        if {$py ne "*"} {
          set y $py
        }
        if {$x eq "" || $y eq ""} {
          error "etr_encode_wire: point without a coordinate in [$net getName]"
        }
        if {$ext ne ""} {
          $encoder addPoint $x $y $ext
        } else {
          $encoder addPoint $x $y
        }
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
          error "etr_encode_wire: unparsed RECT in [$net getName]"
        }
        $encoder addRect {*}$values
        set i [expr {$i + 7}]
      } elseif {[regexp {^[A-Za-z]} $token]} {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "etr_encode_wire: no via $token for [$net getName]"
          }
          $encoder addVia $via
        }
        incr i
      } else {
        error "etr_encode_wire: unparsed token $token in [$net getName]"
      }
    }
  }
  $encoder end
  return [llength $statements]
}

# -----------------------------------------------------------------------------
# Held routing
# -----------------------------------------------------------------------------
# Lines of every net of a DEF's NETS section, by net name
proc etr_def_all_net_lines {file} {
  set found [dict create]
  set stream [open $file r]
  set section 0
  set current ""
  while {[gets $stream line] >= 0} {
    if {!$section} {
      set section [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> current]} {
      dict set found $current {}
    }
    if {$current ne ""} {
      dict lappend found $current $line
      if {[regexp {;\s*$} $line]} {
        set current ""
      }
    }
  }
  close $stream
  if {!$section} {
    error "etr_def_all_net_lines: no NETS section in $file"
  }
  return $found
}

# Routes the signal nets that have no wire, and lets the router change any
# other net but the held ones (a list of net names). The scratch session's
# log and DEF stay in the given folder. Returns the router's error text, or
# an empty string.
proc etr_held_route {folder drc_file iterations held} {
  file mkdir $folder
  set block [etr_block]
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open [$net getName]
    }
  }
  # A held net that is to be routed again, or has no wire, is not held
  set hold [dict create]
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set hold $name 1
    }
  }
  set stream [open $folder/open.txt w]
  puts $stream [join $open "\n"]
  close $stream
  set stream [open $folder/held.txt w]
  puts $stream [join [dict keys $hold] "\n"]
  close $stream
  write_def $folder/held.def
  # Guides of every net that the router may route
  write_guides $folder/all.guide
  set in [open $folder/all.guide r]
  set out [open $folder/held.guide w]
  set keep 0
  while {[gets $in line] >= 0} {
    if {$line ne "(" && $line ne ")" && [llength $line] == 1} {
      set keep [expr {![dict exists $hold $line]}]
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $folder/all.guide

  set ::env(ETR_HELD_DEF)        $folder/held.def
  set ::env(ETR_HELD_GUIDE)      $folder/held.guide
  set ::env(ETR_HELD_OPEN)       $folder/open.txt
  set ::env(ETR_HELD_NETS)       $folder/held.txt
  set ::env(ETR_HELD_RESULT)     $folder/routed.def
  set ::env(ETR_HELD_DRC)        $drc_file
  set ::env(ETR_HELD_ITERATIONS) $iterations
  file delete $folder/routed.def $drc_file
  set failed [catch {exec openroad -no_init -no_splash -exit $::env(ETR_ROOT)/flow/held_route.tcl \
                       >& $folder/route.log} message]
  set log [read [set stream [open $folder/route.log r]]]
  close $stream
  if {$failed} {
    if {[regexp {DRT-1231[^\n]*} $log error]} {
      return $error
    }
    error "held route failed, see $folder/route.log: $message"
  }
  if {![regexp {held route: held ([0-9]+) nets} $log -> count] || $count != [dict size $hold]} {
    error "held route: the scratch session held [expr {[info exists count] ? $count : "no"}] of\
           [dict size $hold] nets, see $folder/route.log"
  }
  if {![regexp {held route: routed ([0-9]+) nets} $log -> routed] || $routed != [llength $open]} {
    error "held route: the scratch session did not route every open net, see $folder/route.log"
  }

  # Nets whose routing changed, into this database
  set before [etr_def_all_net_lines $folder/held.def]
  set after [etr_def_all_net_lines $folder/routed.def]
  set changed 0
  dict for {name lines} $before {
    if {[dict exists $hold $name]} {
      # A special net stands in the NETS section too, with its connections
      if {[dict exists $after $name] && [llength [etr_def_statements [dict get $after $name]]] > 0} {
        error "held route: held net $name came back with regular wire"
      }
      continue
    }
    if {![dict exists $after $name]} {
      error "held route: no net $name in $folder/routed.def"
    }
    set new [dict get $after $name]
    if {$new eq $lines} {
      continue
    }
    set statements [etr_def_statements $new]
    if {[llength $statements] == 0 && [lsearch -exact $open $name] >= 0} {
      error "held route: net $name left unrouted"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held route: no net $name in the database"
    }
    etr_encode_wire $net $statements
    incr changed
  }
  file delete $folder/held.def
  etr_note "held route open_nets [llength $open]  held_nets [dict size $hold]  changed_nets $changed"
  return ""
}
