# =============================================================================
# rows.tcl
# Row orientation of placed cells
# =============================================================================

# Rows as {bottom top orientation left right}
proc etr_rows {} {
  set rows {}
  foreach row [[etr_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax]]
  }
  return $rows
}

# Orientation and left edge of each row, by its bottom edge. Rows that a
# macro splits share both.
proc etr_row_map {} {
  set rows [dict create]
  foreach row [etr_rows] {
    lassign $row y_low y_high orient x_low
    dict set rows $y_low [list $orient $x_low]
  }
  return $rows
}

# The orientation that a cell needs on the row it stands on: the row's own,
# or its mirror about the vertical axis for a cell mirrored so. A cell in
# any other orientation has its supply pins on the wrong rails. Empty for a
# cell that stands on no row.
proc etr_row_orient {rows inst} {
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $rows $y]} {
    return ""
  }
  set row_orient [lindex [dict get $rows $y] 0]
  set mirrored [dict get {R0 MY MX R180 MY R0 R180 MX} $row_orient]
  if {[$inst getOrient] in {MY R180}} {
    return $mirrored
  }
  return $row_orient
}

# A cell in its row's orientation and on the row's site grid
proc etr_on_row {rows inst site} {
  set orient [etr_row_orient $rows $inst]
  if {$orient eq "" || [$inst getOrient] ne $orient} {
    return 0
  }
  set row_low [lindex [dict get $rows [lindex [$inst getLocation] 1]] 1]
  return [expr {([lindex [$inst getLocation] 0] - $row_low) % $site == 0}]
}
