# =============================================================================
# handoff_drivers.tcl
# Delay of each input driver into a model pin
# =============================================================================

# Arguments come from the environment: ETR_LIBS, ETR_VERILOG, ETR_SDC and
# ETR_DRIVERS. Each input of the probe netlist drives one output port that
# carries the model pin's capacitance.
foreach lib $::env(ETR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ETR_VERILOG)
link_design handoff_drivers
source $::env(ETR_SDC)

set out [open $::env(ETR_DRIVERS) w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set row [list $name]
  foreach edge {rise fall} {
    set end [find_timing_paths -path_delay max -from $port -${edge}_to [get_ports output_[lindex [split $name _] 1]]]
    lappend row [format %.5f [get_property [lindex [get_property $end points] end] arrival]]
  }
  puts $out [join $row \t]
}
close $out
