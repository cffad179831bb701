# =============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# =============================================================================

source $::env(ETR_SETUP_TCL)

set block [etr_block]
set site_width [etr_dbu $::etr_site_width]

# Group contents in row order
set group_cells {
  inv   sg13g2_inv_4
  buf   sg13g2_buf_4
  nand2 sg13g2_nand2_2
  nor2  sg13g2_nor2_2
  ao21  sg13g2_a21o_2
  oai21 sg13g2_o21ai_1
  xor2  sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  mux2  sg13g2_mux2_2
  flop  sg13g2_sdfrbpq_2
  gate  sg13g2_slgcp_1
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_loads  8

# Group row: ties ahead of the cells they feed, at most the Liberty fanout
# limit each, and the padding rule's free sites on both sides of a padded cell
proc etr_spare_layout {group_cells tie_master tie_loads} {
  set layout {}
  set loads $tie_loads
  set ties 0
  foreach {kind name} $group_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr inputs
      }
    }
    if {$loads + $inputs > $tie_loads} {
      lappend layout [list tie$ties $tie_master [expr {[$tie_master getWidth] / [etr_dbu $::etr_site_width]}] 0]
      incr ties
      set loads 0
    }
    incr loads $inputs
    set padded [expr {$name in $::etr_padded_masters}]
    if {$padded} {
      lappend layout [list gap {} $::etr_padding_sites 0]
    }
    lappend layout [list $kind $master [expr {[$master getWidth] / [etr_dbu $::etr_site_width]}] $inputs]
    if {$padded} {
      lappend layout [list gap {} $::etr_padding_sites 0]
    }
  }
  return $layout
}
set layout [etr_spare_layout $group_cells $tie_master $tie_loads]
set group_sites 0
foreach cell $layout {
  incr group_sites [lindex $cell 2]
}
set group_width [expr {$group_sites * $site_width}]

# Group centers (um). Three rows across the logic band, clear of the reserved
# bands, on columns 240 um apart; columns between them over the sequencer,
# the CAVLC encoder and the packer; a row under the east end of the south
# macro row; one group in each channel of the north row.
set band_rows    {240 480 700}
set base_columns {}
for {set x 130} {$x <= 3730} {incr x 240} {
  lappend base_columns $x
}
set dense_columns {490 2410 2650 2890 3130 3370}
set centers {}
foreach y $band_rows {
  foreach x [lsort -real [concat $base_columns $dense_columns]] {
    lappend centers [list $x $y]
  }
}
foreach x {2650 2890 3130 3370 3610} {
  lappend centers [list $x 75]
}
foreach x {813 1467 2122 3042} {
  lappend centers [list $x 860]
}

# Free spans: the rows less the placement blockages and macros
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc etr_span_free {lx ly ux uy obstacles} {
  foreach box $obstacles {
    lassign $box box_lx box_ly box_ux box_uy
    if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} {
      return 0
    }
  }
  return 1
}

# Row and first site of a group near a center: nearest row first, then
# nearest shift along it
proc etr_spare_spot {x y width obstacles site_width} {
  set candidates {}
  foreach row [[etr_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend candidates [list $distance $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row
    if {$distance > [etr_dbu 40]} {
      break
    }
    set box [$row getBBox]
    set origin [$box xMin]
    set first [expr {round(double($x - $width / 2 - $origin) / $site_width)}]
    for {set shift 0} {$shift < 400} {incr shift} {
      foreach step [list $shift [expr {-$shift}]] {
        set lx [expr {$origin + ($first + $step) * $site_width}]
        set ux [expr {$lx + $width}]
        if {$lx >= $origin && $ux <= [$box xMax]
            && [etr_span_free $lx [$box yMin] $ux [$box yMax] $obstacles]} {
          return [list $row $lx]
        }
      }
    }
  }
  error "spares: no room for a group near [etr_um $x] [etr_um $y]"
}

# Groups
set number 0
set spare_cells {}
set spare_nets {}
set area 0.0
foreach center $centers {
  lassign $center x y
  lassign [etr_spare_spot [etr_dbu $x] [etr_dbu $y] $group_width $obstacles $site_width] row lx
  set row_box [$row getBBox]
  set orient [$row getOrient]
  set group [format "spare_%02d" $number]
  lappend obstacles [list $lx [$row_box yMin] [expr {$lx + $group_width}] [$row_box yMax]]
  set place $lx
  set tie NULL
  foreach cell $layout {
    lassign $cell kind master sites inputs
    if {$kind ne "gap"} {
      set inst [odb::dbInst_create $block $master "${group}_$kind"]
      $inst setOrient $orient
      $inst setLocation $place [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend spare_cells $inst
      set area [expr {$area + [etr_um [$master getWidth]] * [etr_um [$master getHeight]]}]
      if {[string match tie* $kind]} {
        set tie [odb::dbNet_create $block "${group}_${kind}_lo"]
        [$inst findITerm L_LO] connect $tie
        lappend spare_nets $tie
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
            $iterm connect $tie
          }
        }
      }
    }
    incr place [expr {$sites * $site_width}]
  }
  incr number
}

# Kept from every repair and buffering step once wired. Global connection
# skips cells that are not to be touched, so the supplies go first.
global_connect
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName] [[$iterm getMTerm] getName] has no supply"
    }
  }
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

puts [format "spares: %d groups of %d sites (%.2f um), %.0f um2" $number $group_sites \
  [etr_um $group_width] $area]
