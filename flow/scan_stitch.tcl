# =============================================================================
# scan_stitch.tcl
# Eight scan chains by clock domain, in name or location order
# =============================================================================

source $::env(ETR_SETUP_TCL)
etr_apply_padding

# Before global placement the chains go in name order, which keeps each
# unit's registers together. After global placement they are stitched again
# by location, ahead of the buffering of the resize step.
if {![info exists ::etr_scan_order]} {
  set ::etr_scan_order location
}

set block [etr_block]
set chain_count 8
set link_chain  7

# Clock port behind a register's clock pin, through buffers and clock gates
proc etr_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach name {CLK A} {
      set found [[$driver getInst] findITerm $name]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# A port buffer is the only cell on a port's net, as the placement step's
# port buffering leaves it. The chains keep it, so an input chain starts
# behind it and an output chain ends in front of it.
proc etr_port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "A"
      || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# The buffer that drives an output port's net alone
proc etr_port_buffer_driver {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc etr_port_net {name} {
  set bterm [[etr_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [etr_block] $name]
    $bterm connect $net
  }
  set buffer [etr_port_buffer $net]
  if {$buffer ne ""} {
    set out [[$buffer findITerm X] getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create [etr_block] "[$buffer getName]_scan"]
      [$buffer findITerm X] connect $out
    }
    return $out
  }
  return $net
}

proc etr_scan_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [etr_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Scan registers by domain. Spare flip-flops stay off the chains, clock
# pin tied, so that the tree and the chains do not change when one is used.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[etr_spare $inst]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    set root [etr_clock_root [$inst findITerm CLK]]
    if {$root ni {core_clk link_clk}} {
      error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    dict set flops [$inst getName] $inst
    dict set domain [$inst getName] $root
  }
}

# A register whose output feeds only the next register's D input (a synchronizer
# stage) is followed by that register, so no chain ends on a first stage or
# loads it with a second scan path. The scan path itself is left out of the
# count (scan inputs, scan_out ports and their buffers), because the chains of
# the run before global placement are still connected.
set scan_out_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set buffer [etr_port_buffer_driver [$port getNet]]
    if {$buffer ne ""} {
      dict set scan_out_buffers [$buffer getName] 1
    }
  }
}

set next {}
set has_previous {}
dict for {name inst} $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set other_port 0
  foreach bterm [$net getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
      set other_port 1
    }
  }
  if {$other_port} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"
        && ![dict exists $scan_out_buffers [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set follower [[$load getInst] getName]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $flops $follower]
      && $follower ne $name && ![dict exists $has_previous $follower]
      && [dict get $domain $follower] eq [dict get $domain $name]} {
    dict set next $name $follower
    dict set has_previous $follower 1
  }
}

# Segments by domain, each placed at its first register
set segments {core_clk {} link_clk {}}
foreach name [lsort -dictionary [dict keys $flops]] {
  if {[dict exists $has_previous $name]} {
    continue
  }
  set segment [list $name]
  set seen [dict create $name 1]
  while {[dict exists $next [lindex $segment end]]} {
    set follower [dict get $next [lindex $segment end]]
    if {[dict exists $seen $follower]} {
      break
    }
    dict set seen $follower 1
    lappend segment $follower
  }
  lassign [[dict get $flops $name] getLocation] x y
  dict lappend segments [dict get $domain $name] [list [etr_um $x] [etr_um $y] $segment]
}

# Serpentine over rows of 50 um, west to east on even rows
proc etr_serpentine {placed} {
  set keyed {}
  foreach item $placed {
    lassign $item x y segment
    set row [expr {int($y / 50.0)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $segment]
  }
  set order {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend order $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $order] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc etr_chain_order {group} {
  if {$::etr_scan_order eq "location"} {
    return [concat {*}[etr_serpentine $group]]
  }
  set result {}
  foreach item $group {
    lappend result {*}[lindex $item 2]
  }
  return $result
}

# The core registers are cut into seven chains of equal length, by location
# from west to east, each as a serpentine through its own part of the strip
set chains {}
set core [dict get $segments core_clk]
set link [dict get $segments link_clk]
if {$::etr_scan_order eq "location"} {
  set core [lsort -real -index 0 $core]
  set link [etr_serpentine $link]
} else {
  set named {}
  foreach item $link {
    lappend named [lindex $item 2]
  }
  set link $named
}
set core_flops 0
foreach item $core {
  incr core_flops [llength [lindex $item 2]]
}
set per_chain [expr {int(ceil(double($core_flops) / $link_chain))}]
set chain 0
set length 0
set group {}
foreach item $core {
  if {$length >= $per_chain && $chain < $link_chain - 1} {
    dict set chains $chain [etr_chain_order $group]
    incr chain
    set length 0
    set group {}
  }
  lappend group $item
  incr length [llength [lindex $item 2]]
}
dict set chains $chain [etr_chain_order $group]
dict set chains $link_chain [concat {*}$link]

# Stitch
set enable [etr_port_net scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] == 0} {
    error "scan_stitch: chain $chain is empty"
  }
  set previous [etr_port_net "scan_in\[$chain\]"]
  foreach name [dict get $chains $chain] {
    set inst [dict get $flops $name]
    set pins [list SCD $previous]
    if {$::etr_scan_order eq "name"} {
      lappend pins SCE $enable
    }
    foreach {pin net} $pins {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [etr_scan_q_net $inst]
  }

  # The output port is tied low until now, or behind a port buffer
  set port [[etr_block] findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set buffer ""
  if {$old ne "NULL"} {
    set buffer [etr_port_buffer_driver $old]
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
    puts "scan chain $chain: [llength [dict get $chains $chain]] registers"
    continue
  }
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $port connect $previous
  puts "scan chain $chain: [llength [dict get $chains $chain]] registers"
}
