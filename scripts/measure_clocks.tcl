# =============================================================================
# measure_clocks.tcl
# Clock arrival at the port registers, slow and fast corners
# =============================================================================

# Arguments come from the environment: ETR_ODB, ETR_SDC, ETR_PARASITICS,
# ETR_RCX_RULES, ETR_SETRC, ETR_SLOW_LIBS, ETR_FAST_LIBS, ETR_CLOCKS_OUT
read_db $::env(ETR_ODB)

# Corners
define_corners slow fast
foreach lib $::env(ETR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ETR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ETR_SDC)
set_propagated_clock [all_clocks]

# Parasitics
source $::env(ETR_SETRC)
if {$::env(ETR_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(ETR_RCX_RULES)
} else {
  estimate_parasitics -placement
}

set out [open $::env(ETR_CLOCKS_OUT) w]
set capture_ports [get_ports {in_data[*] in_valid out_ready}]
set launch_ports  [get_ports {in_ready out_data[*] out_valid}]

# Registers that capture the link inputs and launch the link outputs
foreach {corner delay} {slow max fast min} {
  set ends [find_timing_paths -from $capture_ports -corner $corner -path_delay $delay \
              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set clock [get_name [$end target_clk]]
    puts $out "capture $corner $clock $pin [expr {[$end target_clk_delay] * 1e9}]"
  }
  set ends [find_timing_paths -to $launch_ports -corner $corner -path_delay $delay \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set path [$end path]
    set start [get_full_name [lindex [$path pins] 0]]
    set clock [get_name [[$path edge] clock]]
    puts $out "launch $corner $clock $start [expr {[$end source_clk_latency] * 1e9}]"
  }
}
close $out
