# =============================================================================
# pdn.tcl
# Power grid: followpins, Metal4, Metal5 between bands, TopMetal1
# =============================================================================

source $::env(ETR_SETUP_TCL)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the block's supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal4 straps carry the rails across the reserved bands
add_pdn_stripe -grid core -layer Metal4 -width 1.80 -spacing 2.00 -pitch 75.60 -offset 20.00

# Metal5 straps only between the bands, two pairs in each full gap
lassign [etr_core_box] core_lx core_ly core_ux core_uy
set edges [list $core_ly]
foreach band $::etr_bands {
  lappend edges {*}$band
}
lappend edges $core_uy
set metal5_width   2.00
set metal5_spacing 2.00
set pair [expr {2 * $metal5_width + $metal5_spacing}]
foreach {gap_ly gap_uy} $edges {
  set gap [expr {$gap_uy - $gap_ly}]
  set pairs [expr {$gap > 60.0 ? 2 : 1}]
  for {set index 1} {$index <= $pairs} {incr index} {
    set centre [expr {$gap_ly + $index * $gap / ($pairs + 1)}]
    set offset [expr {$centre - $pair / 2.0 - $core_ly}]
    add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
      -pitch [expr {$core_uy - $core_ly}] -offset [format %.2f $offset] -number_of_straps 1
  }
}

add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 2.00 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supplies: the Metal5 straps cross their upright Metal4 pins
define_pdn_grid -name sram -macro -cells [list {*}[lsort -unique [lmap inst [[etr_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]] -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
