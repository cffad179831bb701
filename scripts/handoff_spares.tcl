# =============================================================================
# handoff_spares.tcl
# Spare cell list of the final database
# =============================================================================

# Arguments come from the environment: ETR_ODB, ETR_SPARES
read_db $::env(ETR_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set out [open $::env(ETR_SPARES) w]
puts $out "# instance\tcell\tx_um\ty_um\torient\ttie"
# Spare cells by the name rule of etr_spare (flow/setup.tcl), which this
# script, loading no flow library, writes again
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} {
    continue
  }
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set driver "open"
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set driver [[$other getInst] getName]
        }
      }
    }
    lappend ties "[[$iterm getMTerm] getName]=$driver"
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $scale}] [expr {double($y) / $scale}] [$inst getOrient] \
    [expr {[llength $ties] ? [join $ties ,] : "-"}]]
}
close $out
