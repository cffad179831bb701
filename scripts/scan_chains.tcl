# =============================================================================
# scan_chains.tcl
# Netlist and scan chain lengths from a database
# =============================================================================

# Arguments come from the environment: ETR_ODB, ETR_NETLIST, ETR_CHAINS, and
# ETR_ORDER for the register order and clock port of each chain
read_db $::env(ETR_ODB)
set block [ord::get_db_block]
write_verilog $::env(ETR_NETLIST)

# Single-input cells that may sit on a chain net
proc etr_pass_through {master} {
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return 0
  }
  if {[regexp {^sg13g2_inv} $master]} {
    return 1
  }
  return -1
}

proc etr_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Clock port behind a register's clock pin, through buffers, inverters and
# clock gates, with the number of inversions on the way
proc etr_clock_source {iterm} {
  set inverted 0
  set seen [dict create]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" 0 "unconnected clock pin [[$iterm getInst] getName]"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted ""]
      }
    }
    set drivers [etr_drivers $net]
    if {[llength $drivers] != 1} {
      return [list "" 0 "clock net [$net getName] has [llength $drivers] drivers"]
    }
    set inst [[lindex $drivers 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list "" 0 "clock loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return [list "" 0 "[$inst getName] ([$master getName]) on the clock path"]
    }
    if {[regexp {^sg13g2_inv} [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [lindex $inputs 0]
  }
}

set order ""
if {[info exists ::env(ETR_ORDER)]} {
  set order [open $::env(ETR_ORDER) w]
}

# Spare cells by the name rule of etr_spare (flow/setup.tcl), which this
# script, loading no flow library, writes again
# Spare flip-flops are counted apart, since they join no chain
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}

set out [open $::env(ETR_CHAINS) w]
puts $out "scan_flops $scan_flops"
puts $out "spare_flops $spare_flops"
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set inverted 0
  set error ""
  set seen [dict create]
  set first ""
  set last ""
  set registers {}

  # Walk from scan_out back to scan_in
  while {$error eq ""} {
    if {$net eq "NULL"} {
      set error "unconnected net"
      break
    }
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      if {$source ne "scan_in\[$chain\]"} {
        set error "starts at port $source"
      }
      break
    }
    set drivers [etr_drivers $net]
    if {[llength $drivers] != 1} {
      set error "net [$net getName] has [llength $drivers] drivers"
      break
    }
    set iterm [lindex $drivers 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen [$inst getName]]} {
      set error "loop at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      switch -- [[$iterm getMTerm] getName] {
        Q       {}
        Q_N     { set inverted [expr {!$inverted}] }
        default { set error "[$inst getName] drives the chain from [[$iterm getMTerm] getName]" }
      }
      incr length
      set registers [linsert $registers 0 [list [$inst getName] [[$iterm getMTerm] getName] $inverted]]
      if {$last eq ""} {
        set last [$inst getName]
      }
      set first [$inst getName]
      set net [[$inst findITerm SCD] getNet]
      continue
    }
    set flip [etr_pass_through $master]
    if {$flip < 0} {
      set error "[$inst getName] ($master) on the chain"
      break
    }
    set inverted [expr {$inverted ^ $flip}]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      set error "[$inst getName] ($master) has [llength $inputs] inputs"
      break
    }
    set net [[lindex $inputs 0] getNet]
  }

  if {$error eq ""} {
    puts $out "chain $chain length $length inverted $inverted first $first last $last"
    if {$order ne ""} {
      set clocks [dict create]
      foreach register $registers {
        set clock [etr_clock_source [[$block findInst [lindex $register 0]] findITerm CLK]]
        dict set clocks $clock 1
      }
      if {[dict size $clocks] != 1} {
        puts $order "chain $chain clock error: [dict size $clocks] clock sources [dict keys $clocks]"
      } else {
        lassign [lindex [dict keys $clocks] 0] port clock_inverted clock_error
        if {$clock_error ne ""} {
          puts $order "chain $chain clock error: $clock_error"
        } else {
          puts $order "chain $chain clock $port inverted $clock_inverted"
        }
      }
      set position 0
      foreach register $registers {
        incr position
        puts $order "register $chain $position [join $register { }]"
      }
    }
  } else {
    puts $out "chain $chain broken after $length registers: $error"
  }
  incr chain
}
close $out
if {$order ne ""} {
  close $order
}
