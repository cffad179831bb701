# =============================================================================
# measure_clocks.tcl
# Clock arrival at the port registers, one corner a session
# =============================================================================

# Arguments come from the environment: ETR_ODB, ETR_SDC, ETR_LIBS, ETR_SETRC,
# ETR_PARASITICS (extracted, estimated or spef), ETR_RCX_RULES, ETR_SPEF,
# ETR_CAPTURE_PORTS, ETR_LAUNCH_PORTS, ETR_CLOCKS_OUT
read_db $::env(ETR_ODB)
foreach lib $::env(ETR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ETR_SDC)
set_propagated_clock [all_clocks]

# Parasitics
source $::env(ETR_SETRC)
# The extracted network reaches the timer only through a SPEF: read without
# one, every wire counts zero
if {$::env(ETR_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ETR_RCX_RULES)
  set spef [file rootname $::env(ETR_CLOCKS_OUT)].spef
  write_spef $spef
  read_spef $spef
} elseif {$::env(ETR_PARASITICS) eq "spef"} {
  read_spef $::env(ETR_SPEF)
} else {
  estimate_parasitics -placement
}

# Clock pins of the registers that capture the link inputs
set pins [dict create]
set ends [find_timing_paths -from [get_ports $::env(ETR_CAPTURE_PORTS)] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL"} {
    dict set pins [get_full_name [$clock_path pin]] capture
  }
}

# and of those that launch the link outputs
set ends [find_timing_paths -to [get_ports $::env(ETR_LAUNCH_PORTS)] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
  set start [[[$end path] start_path] pin]
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    set name [get_full_name $pin]
    if {[get_property $pin is_register_clock]} {
      if {[dict exists $pins $name]} {
        dict set pins $name both
      } else {
        dict set pins $name launch
      }
    }
  }
}

set out [open $::env(ETR_CLOCKS_OUT) w]
dict for {name role} $pins {
  set pin [get_pins $name]
  puts $out "$role [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name"
}
close $out
