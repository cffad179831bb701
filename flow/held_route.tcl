# =============================================================================
# held_route.tcl
# Scratch session of the held route (held.tcl): route the open nets with
# the held nets' wire fixed as special wire
# =============================================================================

# Arguments come from the environment: TECH_LEF, SC_LEF, ADDITIONAL_LEFS,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, NUM_CORES, and ETR_HELD_DEF,
# ETR_HELD_GUIDE, ETR_HELD_OPEN, ETR_HELD_NETS, ETR_HELD_RESULT, ETR_HELD_DRC,
# ETR_HELD_ITERATIONS. The session reads the DEF, not the database, since
# nets made special in a session read from a database stopped the router.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ETR_HELD_DEF)
set block [ord::get_db_block]

proc etr_read_names {file} {
  set stream [open $file r]
  set names [dict create]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $stream
  return $names
}
set open [etr_read_names $::env(ETR_HELD_OPEN)]
set hold [etr_read_names $::env(ETR_HELD_NETS)]

# Patches of the held nets, from the DEF, since the wire's path iterator
# gives segments and vias only. Each is written on a line of its own.
set patches [dict create]
set stream [open $::env(ETR_HELD_DEF) r]
set section 0
set net_name ""
set rect_words 0
set pattern {(?:NEW|ROUTED)\s+(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
while {[gets $stream line] >= 0} {
  if {!$section} {
    set section [regexp {^NETS [0-9]+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*- (\S+)} $line -> net_name
  if {[string first RECT $line] < 0 || ![dict exists $hold $net_name]} {
    continue
  }
  incr rect_words [regexp -all {\mRECT\M} $line]
  if {![regexp $pattern $line -> layer x y dx1 dy1 dx2 dy2]} {
    error "held route: unparsed patch of $net_name: $line"
  }
  dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
}
close $stream
set patch_count 0
dict for {name boxes} $patches {
  incr patch_count [llength $boxes]
}
if {$patch_count != $rect_words} {
  error "held route: $rect_words patches in the DEF, $patch_count read"
}

# Each held net becomes special, its segments, vias and patches special
# wire (ROUTED, of no shape type)
set tech [[ord::get_db] getTech]
set held 0
set shapes 0
foreach name [dict keys $hold] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: no held net $name"
  }
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    error "held route: held net $name is special or has no wire"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
   while {[$paths getNextShape $piece]} {
    set shape [odb::dbWirePathShape_shape_get $piece]
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
   }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held route: held $held nets, $shapes shapes"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(ETR_HELD_GUIDE)
detailed_route -output_drc $::env(ETR_HELD_DRC) -droute_end_iter $::env(ETR_HELD_ITERATIONS) -verbose 1

set routed 0
foreach name [dict keys $open] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
write_def $::env(ETR_HELD_RESULT)
puts "held route: routed $routed nets"
