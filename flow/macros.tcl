# =============================================================================
# macros.tcl
# Macro rows and their keep-outs, found by query
# =============================================================================

source $::env(ETR_SETUP_TCL)

lassign [etr_core_box] core_lx core_ly core_ux core_uy

# Both rows face their pins to the logic band: north R0 (pins down), south MX (pins up)
foreach slot [etr_macro_slots] {
  lassign $slot name x y orientation
  set inst [etr_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macro $name ([[$inst getMaster] getName]) at $x $y $orientation"
}

# Keep-out ring for pin access
proc etr_placement_blockage {lx ly ux uy} {
  lassign [etr_core_box] core_lx core_ly core_ux core_uy
  set lx [expr {max($lx, $core_lx)}]
  set ly [expr {max($ly, $core_ly)}]
  set ux [expr {min($ux, $core_ux)}]
  set uy [expr {min($uy, $core_uy)}]
  odb::dbBlockage_create [etr_block] [etr_dbu $lx] [etr_dbu $ly] [etr_dbu $ux] [etr_dbu $uy]
}

set keepout $::etr_macro_keepout
foreach name [concat $::etr_north_row $::etr_south_row] {
  set box [[etr_macro $name] getBBox]
  etr_placement_blockage [expr {[etr_um [$box xMin]] - $keepout}] [expr {[etr_um [$box yMin]] - $keepout}] \
    [expr {[etr_um [$box xMax]] + $keepout}] [expr {[etr_um [$box yMax]] + $keepout}]
}
