# =============================================================================
# tree.tcl
# Clock tree fixes ahead of timing repair
# =============================================================================

source $::env(ETR_SETUP_TCL)
source $::env(ETR_ROOT)/flow/rows.tcl

# -----------------------------------------------------------------------------
# Registers on branch nets
# -----------------------------------------------------------------------------
# A register that forms a cluster on its own is hung by the tree builder on
# the branch net above the leaf buffers, up to 470 um from its driver, and
# its clock slew at typical missed the limit (pending_q of the context file,
# 189.5 ps against 150 ps at sign-off of 04ec660). Each register on a net
# that also drives tree buffers gets a leaf buffer of its own beside it.
set leaf_buffer sg13g2_buf_16
set buffered 0
foreach record [etr_clock_nets] {
  lassign $record net role sinks cells
  set branch 0
  foreach cell $cells {
    if {![etr_clock_gate $cell]} {
      set branch 1
    }
  }
  if {!$branch} {
    continue
  }
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$sink getInst] getBBox]
    set pin [get_pins [$sink getName]]
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pin \
      -location [list [etr_um [$box xMin]] [etr_um [$box yMin]]] \
      -buffer_name clkleaf_buffer -net_name clkleaf_net
    incr buffered
  }
}
puts "leaf buffers for $buffered registers on branch nets"

# -----------------------------------------------------------------------------
# Tree cells clear of the reserved bands
# -----------------------------------------------------------------------------
# Metal5 is blocked in the reserved bands, so a trunk net with a pin there
# has no horizontal clock layer. The global router charged such a net about
# 200 tracks on one gcell edge and needed a second round of 30 iterations.
# Every cell on a trunk net is fixed in a row that stays half a gcell clear
# of the bands, and every clock gate with its own buffer abutted to it.
# The legalizer put cells moved out of a band back into it, so moved cells
# are fixed first on free sites, and the rest is legalized around them.
set clearance 3.6
set search_sites 200
set search_rows  60.0

proc etr_clear_of {taken obstacles x_low y_low x_high y_high} {
  foreach box [concat [dict get $taken $y_low] $obstacles] {
    lassign $box left bottom right top
    if {$x_low < $right && $left < $x_high && $y_low < $top && $bottom < $y_high} {
      return 0
    }
  }
  return 1
}

# Rows clear of the bands and the macro keep-outs
set site [etr_dbu $::etr_site_width]
set rows {}
set taken [dict create]
foreach row [etr_rows] {
  lassign $row y_low y_high orient x_low x_high
  dict set taken $y_low {}
  if {![etr_in_band [etr_um $y_low] [etr_um $y_high] $clearance]} {
    lappend rows [list $y_low $orient $x_low $x_high]
  }
}
set obstacles {}
foreach blockage [[etr_block] getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Units: a clock gate with its own buffer, or one cell on a trunk net
set records [etr_clock_nets]
set units [dict create]
foreach record $records {
  lassign $record net role sinks cells
  if {$role eq "hop"} {
    set gate [etr_net_driver $net]
    dict set units [$gate getName] [list $gate [lindex $cells 0]]
  }
}
foreach record $records {
  lassign $record net role sinks cells
  if {$role ne "trunk"} {
    continue
  }
  foreach cell [concat $cells [list [etr_net_driver $net]]] {
    if {$cell ne "NULL" && ![dict exists $units [$cell getName]]} {
      dict set units [$cell getName] [list $cell]
    }
  }
}

# Fixed standard cells that are no tree unit, the spare cells among them,
# hold their sites
foreach inst [[etr_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $units [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Units already clear and in place are fixed where they stand. A leaf
# buffer comes from insert_buffer unlegalized, in R0 on any row, and fixed
# so in a flipped row its VDD pin lay on the VSS rail (PSM-0069 at the
# final report of d41eaff, 36 cells), so a cell off its row's orientation
# or site grid is placed again.
# The gate's output GCLK lies at its right edge and the buffer's input A
# near the buffer's right edge, so a buffer abutted in the gate's own
# orientation had its input 10.6 um from the gate's output, and the gate's
# nets carried 3,712 um of the 8,509 um of trunk wire below Metal4 of the
# routed 438f8a9 (run record "Clock trunk share by net"). The gate keeps
# its row's orientation and the buffer, on its right, is mirrored about the
# vertical axis, which puts A 0.9 um from GCLK.
set mirror {R0 MY MX R180 MY R0 R180 MX}
set row_map [etr_row_map]
set moving {}
dict for {name unit} $units {
  set gate_box [[lindex $unit 0] getBBox]
  set place 0
  foreach cell $unit {
    set box [$cell getBBox]
    if {[etr_in_band [etr_um [$box yMin]] [etr_um [$box yMax]] $clearance]
        || ![etr_on_row $row_map $cell $site]} {
      set place 1
    }
  }
  if {[llength $unit] == 2} {
    set box [[lindex $unit 1] getBBox]
    if {[$box yMin] != [$gate_box yMin] || [$box xMin] != [$gate_box xMax]
        || [[lindex $unit 0] getOrient] ni {R0 MX}
        || [[lindex $unit 1] getOrient] ne [dict get $mirror [[lindex $unit 0] getOrient]]} {
      set place 1
    }
  }
  if {$place} {
    lappend moving $unit
    continue
  }
  foreach cell $unit {
    set box [$cell getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $cell setPlacementStatus FIRM
  }
}

# Nearest free sites for the rest
set placed 0
set left {}
foreach unit $moving {
  set start [[lindex $unit 0] getBBox]
  set width 0
  foreach cell $unit {
    set width [expr {$width + [[$cell getMaster] getWidth]}]
  }
  set height [[[lindex $unit 0] getMaster] getHeight]
  set near {}
  foreach row $rows {
    lappend near [list [expr {abs([lindex $row 0] - [$start yMin])}] {*}$row]
  }
  set spot {}
  foreach row [lsort -integer -index 0 $near] {
    lassign $row distance y orient row_low row_high
    if {$distance > [etr_dbu $search_rows]} {
      break
    }
    set origin [expr {$row_low + (([$start xMin] - $row_low) / $site) * $site}]
    for {set step 0} {$step <= 2 * $search_sites && $spot eq ""} {incr step} {
      set x [expr {$origin + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$x >= $row_low && $x + $width <= $row_high &&
          [etr_clear_of $taken $obstacles $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        set spot [list $x $y $orient]
      }
    }
    if {$spot ne ""} {
      break
    }
  }
  if {$spot eq ""} {
    lappend left [[lindex $unit 0] getName]
    continue
  }
  lassign $spot x y orient
  foreach cell $unit {
    $cell setOrient $orient
    set orient [dict get $mirror $orient]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    set x_high [expr {$x + [[$cell getMaster] getWidth]}]
    dict lappend taken $y [list $x $y $x_high [expr {$y + $height}]]
    set x $x_high
  }
  incr placed
}
puts "tree cells: [dict size $units] units fixed, $placed placed clear of the bands or beside their gates"
if {[llength $left] > 0} {
  error "tree cells: no free site for [llength $left] units, first [lindex $left 0]"
}
# Everything else legalized around the fixed tree
etr_apply_padding
detailed_placement

source $::env(ETR_ROOT)/flow/clock.tcl
