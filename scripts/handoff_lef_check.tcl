# =============================================================================
# handoff_lef_check.tcl
# Abstract and model placed in a stand-in chip top
# =============================================================================

# Arguments come from the environment: ETR_TECH_LEF, ETR_CELL_LEF, ETR_LEF,
# ETR_LIBS, ETR_TOP_NETLIST, ETR_SITE, ETR_PINS, ETR_OBSTRUCTIONS, ETR_PLACED
read_lef $::env(ETR_TECH_LEF)
read_lef $::env(ETR_CELL_LEF)
read_lef $::env(ETR_LEF)
foreach lib $::env(ETR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ETR_TOP_NETLIST)
link_design handoff_top

# -----------------------------------------------------------------------------
# The abstract as read
# -----------------------------------------------------------------------------
set master [[ord::get_db] findMaster hibbing_etr]
if {$master eq "NULL"} {
  error "no master hibbing_etr in $::env(ETR_LEF)"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.3f [expr {$value / $::micron}]]
}

set out [open $::env(ETR_PINS) w]
puts $out "size\t[um [$master getWidth]]\t[um [$master getHeight]]\t[$master getType]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
                         [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    }
  }
}
close $out

set out [open $::env(ETR_OBSTRUCTIONS) w]
foreach box [$master getObstructions] {
  puts $out [join [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $out

# -----------------------------------------------------------------------------
# Block placed in a die with a margin of 50 um
# -----------------------------------------------------------------------------
set width  [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
initialize_floorplan -site $::env(ETR_SITE) -die_area "0 0 [expr {$width + 100}] [expr {$height + 100}]" \
  -core_area "10 10 [expr {$width + 90}] [expr {$height + 90}]"
set inst [[ord::get_db_block] findInst u_etr]
$inst setLocation [expr {round(50 * $micron)}] [expr {round(50 * $micron)}]
$inst setPlacementStatus FIRM

set out [open $::env(ETR_PLACED) w]
set box [$inst getBBox]
puts $out "bbox\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
set unconnected 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    incr unconnected
  }
}
puts $out "unconnected\t$unconnected"
close $out
