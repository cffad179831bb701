# =============================================================================
# loop_legalize.tcl
# Region removal, macro keep-outs and padding ahead of legalizing
# =============================================================================

source $::env(ETR_SETUP_TCL)

# The detailed placer crashes on grouped cells with padding (signal 11 in
# checkPadding), so the region steers global placement only
set block [etr_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Keep-out rings, as the floorplan draws them
if {[llength [$block getBlockages]] == 0} {
  lassign [etr_core_box] core_lx core_ly core_ux core_uy
  set keepout $::etr_macro_keepout
  foreach name [concat $::etr_north_row $::etr_south_row] {
    set box [[etr_macro $name] getBBox]
    set lx [expr {max([etr_um [$box xMin]] - $keepout, $core_lx)}]
    set ly [expr {max([etr_um [$box yMin]] - $keepout, $core_ly)}]
    set ux [expr {min([etr_um [$box xMax]] + $keepout, $core_ux)}]
    set uy [expr {min([etr_um [$box yMax]] + $keepout, $core_uy)}]
    odb::dbBlockage_create $block [etr_dbu $lx] [etr_dbu $ly] [etr_dbu $ux] [etr_dbu $uy]
  }
}

source $::env(ETR_ROOT)/flow/padding.tcl
