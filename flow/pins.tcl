# =============================================================================
# pins.tcl
# Block pins by edge, placed against the macro slots
# =============================================================================

source $::env(ETR_SETUP_TCL)

lassign [etr_die_box] die_lx die_ly die_ux die_uy

# Pins spread at a fixed pitch, centred on a point of one edge
proc etr_pin_row {names edge layer centre pitch} {
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  lassign [etr_die_box] die_lx die_ly die_ux die_uy
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list $die_lx [etr_snap $along 0.42]]; set size {0.80 0.30} }
      east  { set location [list $die_ux [etr_snap $along 0.42]]; set size {0.80 0.30} }
      south { set location [list [etr_snap $along 0.48] $die_ly]; set size {0.30 0.80} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc etr_bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Logic band between the macro rows
lassign [etr_slot u_nbr0] - - south_y - - south_height
lassign [etr_slot u_ibuf] - - north_y
set band_centre [expr {($south_y + $south_height + $north_y) / 2.0}]

# Input link, west edge
etr_pin_row [concat [etr_bus in_data 32] in_valid in_ready] west Metal3 $band_centre 2.52

# Output link, east edge
etr_pin_row [concat [etr_bus out_data 32] out_valid out_ready] east Metal3 $band_centre 2.52

# Clocks and resets, south edge in the channel between u_nbr1 and u_nbr2
lassign [etr_slot u_nbr1] - nbr1_x - - nbr1_width
lassign [etr_slot u_nbr2] - nbr2_x - - nbr2_width
set channel_centre [expr {($nbr1_x + $nbr1_width + $nbr2_x) / 2.0}]
etr_pin_row {core_clk link_clk} south Metal4 $channel_centre 19.2
etr_pin_row {core_rst_n link_rst_n} south Metal2 $channel_centre 9.6

# Test pins, south edge east of u_nbr2
set test_pins [concat scan_en scan_mode [etr_bus scan_in 8] [etr_bus scan_out 8]]
set test_start [expr {$nbr2_x + $nbr2_width + 60.0}]
set test_pitch 4.8
etr_pin_row $test_pins south Metal2 [expr {$test_start + ([llength $test_pins] - 1) * $test_pitch / 2.0}] $test_pitch

# Held firm, so that later pin placement in the flow leaves them
foreach bterm [[etr_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
