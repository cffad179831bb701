# =============================================================================
# regions.tcl
# Placement region for the bin loop
# =============================================================================

source $::env(ETR_SETUP_TCL)

# The walk register, the engine, the context file, the bit buffer and the
# record queue close the bin loop in one cycle. Their registers and the logic
# in front of them are kept in one region, so that the loop does not spread
# along the strip. The synthesized netlist is flat, so the logic is found as
# the fan-in cone of the loop's registers.
set ::etr_loop_units {u_bin_decoder.u_control. u_bin_decoder.u_engine. u_bin_decoder.u_ctx_file.
                u_bin_decoder.u_bits. u_bin_decoder.u_fifo.}

proc etr_in_loop {name} {
  foreach prefix $::etr_loop_units {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc etr_is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

set block [etr_block]
set members [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [etr_is_register $master] && [etr_in_loop [$inst getName]]} {
    dict set members [$inst getName] $inst
    lappend pending $inst
  }
}
set registers [dict size $members]

# Fan-in cones up to the next register, macro or port
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [etr_is_register $master] || [dict exists $members [$source getName]]} {
        continue
      }
      dict set members [$source getName] $source
      lappend pending $source
    }
  }
}

set area 0.0
foreach inst [dict values $members] {
  set master [$inst getMaster]
  set area [expr {$area + [etr_um [$master getWidth]] * [etr_um [$master getHeight]]}]
}

# The region spans the full core height between the two x bounds of the flow
lassign [etr_core_box] core_lx core_ly core_ux core_uy
lassign $::env(ETR_LOOP_REGION) west east
set region [odb::dbRegion_create $block bin_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [etr_dbu $west] [etr_dbu $core_ly] [etr_dbu $east] [etr_dbu $core_uy]
set group [odb::dbGroup_create $region bin_loop]
foreach inst [dict values $members] {
  $group addInst $inst
}
puts [format "bin loop region: %d registers, %d cells, %.0f um2, x %.1f to %.1f um" \
  $registers [dict size $members] $area $west $east]
