# =============================================================================
# loop_region.tcl
# Placement regions for the bin loop and its neighbors
# =============================================================================

source $::env(ETR_SETUP_TCL)

# Global placement counts every placement blockage against a region's free
# area, wherever it lies, and the macros' keep-out rings alone exceed a
# region of the loop's size. The rings are removed here, so every region box
# must stay clear of the macros, and put back ahead of the resize step.
set block [etr_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

proc etr_env {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}

proc etr_in_units {name units} {
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      return 1
    }
  }
  return 0
}

proc etr_is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# The netlist is flat and only registers keep their unit's name, so a region
# holds its units' registers and the logic of their fan-in cones, less any
# cell that an earlier region holds. Global placement keeps every other cell
# out of the box and fills it to the placement density, so the box area
# sets the extent of its units.
proc etr_unit_region {name units box} {
  set block [etr_block]
  set members [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [etr_is_register $master] && [etr_in_units [$inst getName] $units]
        && [$inst getGroup] eq "NULL"} {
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
        if {[$master isBlock] || [etr_is_register $master] || [$source getGroup] ne "NULL"
            || [dict exists $members [$source getName]]} {
          continue
        }
        dict set members [$source getName] $source
        lappend pending $source
      }
    }
  }

  lassign $box west south east north
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [etr_dbu $west] [etr_dbu $south] [etr_dbu $east] [etr_dbu $north]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict values $members] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [etr_um [$master getWidth]] * [etr_um [$master getHeight]]}]
  }
  set box_area [expr {($east - $west) * ($north - $south)}]
  puts [format "%s region: %d registers, %d cells, %.0f um2 in %.0f um2 (%.2f), x %.1f to %.1f, y %.1f to %.1f um" \
    $name $registers [dict size $members] $area $box_area [expr {$area / $box_area}] $west $east $south $north]
}

# Loop first, so that it keeps the cells it shares with the others. A
# region whose box is left empty is not drawn.
foreach {name units box} [list \
    bin_loop  [etr_env ETR_LOOP_UNITS] [etr_env ETR_LOOP_REGION] \
    sequencer u_sequencer [etr_env ETR_SEQUENCER_REGION] \
    front_end {u_front_end u_link_rx} [etr_env ETR_FRONT_END_REGION]] {
  if {[llength $box] == 4} {
    etr_unit_region $name $units $box
  } elseif {[llength $box] != 0} {
    error "loop_region: $name box '$box' is not four numbers"
  }
}
