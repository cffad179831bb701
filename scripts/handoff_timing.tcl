# =============================================================================
# handoff_timing.tcl
# Worst port slack by group, read from hand-off views
# =============================================================================

# Arguments come from the environment: ETR_LIBS, ETR_VERILOG, ETR_TOP,
# ETR_SPEF (empty for none), ETR_SDC, ETR_SLACKS, ETR_INPUTS (optional), and
# ETR_ARRIVALS (empty for none) with ETR_REFERENCES, a list of clocks and their
# reference pins
foreach lib $::env(ETR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ETR_VERILOG)
link_design $::env(ETR_TOP)
if {$::env(ETR_SPEF) ne ""} {
  read_spef $::env(ETR_SPEF)
  report_parasitic_annotation
}

# Mean register arrival, as the constraints compute it
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $::env(ETR_SDC) {
  source $sdc
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
set groups {
  in_data   input  {in_data[*] in_valid}
  in_ready  output {in_ready}
  out_data  output {out_data[*] out_valid}
  out_ready input  {out_ready}
  scan_in   input  {scan_in[*]}
  scan_out  output {scan_out[*]}
  resets    input  {core_rst_n link_rst_n}
}

proc worst_end {side direction ports} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set out [open $::env(ETR_SLACKS) w]
foreach {group direction names} $groups {
  set ports [get_ports $names]
  foreach {check side} {setup max hold min} {
    set end [worst_end $side $direction $ports]
    if {$end eq ""} {
      puts $out "$group\t$check\tnone\t-\t-"
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $out [format "%s\t%s\t%.4f\t%s\t%s" $group $check [get_property $end slack] $start $finish]
  }
}
puts $out [format "all\tsetup\t%.4f\t-\t-" [worst_slack -max]]
puts $out [format "all\thold\t%.4f\t-\t-" [worst_slack -min]]
close $out

# -----------------------------------------------------------------------------
# Inputs one by one
# -----------------------------------------------------------------------------
if {[info exists ::env(ETR_INPUTS)] && $::env(ETR_INPUTS) ne ""} {
  set out [open $::env(ETR_INPUTS) w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set row [list $name]
    foreach side {max min} {
      if {$name in $clock_ports} {
        lappend row none
        continue
      }
      set end [worst_end $side input $port]
      lappend row [expr {$end eq "" ? "none" : [format %.4f [get_property $end slack]]}]
    }
    puts $out [join $row \t]
  }
  close $out
}

# -----------------------------------------------------------------------------
# Clock arrival at the budgets' reference registers
# -----------------------------------------------------------------------------
# The mean over each clock's registers is written beside the rising clock's
# early and late arrival at the register that the budgets count from
if {$::env(ETR_ARRIVALS) ne ""} {
  set out [open $::env(ETR_ARRIVALS) w]
  foreach {clock pin} $::env(ETR_REFERENCES) {
    set reference [get_pins $pin]
    puts $out [format "%s\t%.4f\t%.4f\t%.4f\t%s" $clock [mean_clock_arrival $clock] \
                 [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] $pin]
  }
  close $out
}
