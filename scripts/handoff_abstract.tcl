# =============================================================================
# handoff_abstract.tcl
# Abstract and netlists of the final database
# =============================================================================

# Arguments come from the environment: ETR_ODB, ETR_RULES, ETR_LEF,
# ETR_NETLIST, ETR_NETLIST_PG, ETR_WORK
read_db $::env(ETR_ODB)
source $::env(ETR_RULES)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Fill, decap, taps and end caps are left out of the netlist for timing and
# simulation. The netlist with supplies keeps every cell for the chip's LVS,
# and both keep the antenna diodes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {CORE_SPACER} [$master getType]] || [string match {ENDCAP*} [$master getType]] ||
        [string match {CORE_WELLTAP} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ETR_NETLIST)
write_verilog -include_pwr_gnd $::env(ETR_NETLIST_PG)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set stock $::env(ETR_WORK)/stock.lef
write_abstract_lef -bloat_occupied_layers $stock

# The stock abstract covers every used layer to the extent of the shapes.
# Its obstructions are replaced: the outline on every routing layer up to the
# reserved band layer, that layer without its bands, and nothing above it,
# where TopMetal1 carries only the supply pins and TopMetal2 is the chip's.
set die [$block getDieArea]
set width  [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die does not start at the origin"
}
lassign $::etr_band_x band_west band_east
if {$band_west > 0 || $band_east < $width} {
  error "the reserved bands do not span the die ($::etr_band_x)"
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend layers [$layer getName]
  if {[$layer getName] eq $::etr_band_layer} {
    break
  }
}
if {[lindex $layers end] ne $::etr_band_layer} {
  error "band layer $::etr_band_layer is not a routing layer"
}

set obstruction "  OBS\n"
foreach layer [lrange $layers 0 end-1] {
  append obstruction "    LAYER $layer ;\n"
  append obstruction [format "      RECT 0 0 %.3f %.3f ;\n" $width $height]
}
append obstruction "    LAYER $::etr_band_layer ;\n"
set bottom 0.0
foreach band [lsort -real -index 0 $::etr_bands] {
  lassign $band low high
  append obstruction [format "      RECT 0 %.3f %.3f %.3f ;\n" $bottom $width $low]
  set bottom $high
}
append obstruction [format "      RECT 0 %.3f %.3f %.3f ;\n" $bottom $width $height]
append obstruction "  END\n"

set handle [open $stock]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND [$block getName]\n" $text]
if {$start < 0 || $end < $start} {
  error "no obstruction section in $stock"
}
set handle [open $::env(ETR_LEF) w]
puts -nonewline $handle "[string range $text 0 $start]$obstruction[string range $text $end+1 end]"
close $handle
