# =============================================================================
# handoff_netlist_check.tcl
# Netlist with supplies linked against the kit's abstracts
# =============================================================================

# Arguments come from the environment: ETR_TECH_LEF, ETR_LEFS, ETR_NETLIST_PG,
# ETR_POWER and ETR_GROUND (the block's supply pins), ETR_REPORT
read_lef $::env(ETR_TECH_LEF)
foreach lef $::env(ETR_LEFS) {
  read_lef $lef
}
read_verilog $::env(ETR_NETLIST_PG)
link_design hibbing_etr

set instances 0
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $::env(ETR_$type)} {
        incr unpowered
      }
    }
  }
}
set out [open $::env(ETR_REPORT) w]
puts $out "instances\t$instances"
puts $out "unpowered_pins\t$unpowered"
close $out
