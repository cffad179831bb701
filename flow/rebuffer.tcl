# =============================================================================
# rebuffer.tcl
# Removal of rebuffer chains left by setup repair
# =============================================================================

# Setup repair can string dozens of single-fanout rebuffer cells along one
# long net (60 on the engine's offset path at cdf51b6, 6.6 ns), which it then
# cannot repair. Chains of four or more are removed, and repair_design
# buffers the net again by wire length.
proc etr_remove_rebuffer_chains {{shortest 4}} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[etr_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
      set load [lindex $loads 0]
      if {[string match rebuffer* [$load getName]]} {
        dict set next $name [$load getName]
        dict set has_previous [$load getName] 1
      }
    }
  }

  set names {}
  set chains 0
  dict for {name follower} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $shortest} {
      lappend names {*}$chain
      incr chains
    }
  }

  # remove_buffers with no names strips every buffer
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains removed: $chains chains, [llength $names] cells"
  return [llength $names]
}
