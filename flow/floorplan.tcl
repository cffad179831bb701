# =============================================================================
# floorplan.tcl
# Reserved Metal5 bands and scan flip-flops after floorplan setup
# =============================================================================

source $::env(ETR_SETUP_TCL)

# Reserved tracks for chip signals over the block
set block [etr_block]
set band_layer [[$block getTech] findLayer $::etr_band_layer]
lassign $::etr_band_x band_lx band_ux
foreach band $::etr_bands {
  lassign $band band_ly band_uy
  odb::dbObstruction_create $block $band_layer [etr_dbu $band_lx] [etr_dbu $band_ly] \
    [etr_dbu $band_ux] [etr_dbu $band_uy]
}
puts "reserved [llength $::etr_bands] $::etr_band_layer bands"

# Scan flip-flops, swapped in before the grid exists because scan_replace fails after it
scan_replace
