# =============================================================================
# placed_report.tcl
# Setup repair and slow-corner report of the placed design
# =============================================================================

source $::env(ETR_SETUP_TCL)
source $::env(ETR_ROOT)/flow/rebuffer.tcl

# The stage has sourced the platform's setRC.tcl after loading, so the
# project's wire and via RC is set again before any estimate here
source $::env(LAYER_PARASITICS_FILE)

proc etr_placed_figures {stream label} {
  set cells 0
  set cell_area 0.0
  foreach inst [[etr_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [etr_um [$master getWidth]] * [etr_um [$master getHeight]]}]
  }
  puts $stream "$label cells            $cells"
  puts $stream "$label cell_area_um2    [format %.0f $cell_area]"
  puts $stream "$label slow_wns_ns      [format %.3f [sta::worst_slack -max -corner slow]]"
  puts $stream "$label slow_tns_ns      [format %.3f [sta::total_negative_slack -max -corner slow]]"
  puts $stream "$label fast_hold_ns     [format %.3f [sta::worst_slack -min -corner fast]]"
}

set report $::env(REPORTS_DIR)/placed_timing.rpt
set stream [open $report w]
estimate_parasitics -placement
etr_placed_figures $stream placed

# Setup only: hold waits for the clock tree
if {$::env(ETR_PLACE_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ETR_PLACE_SETUP_MARGIN) -repair_tns 100 \
    -max_iterations $::env(ETR_PLACE_REPAIR_ITERATIONS) -verbose
  if {[etr_remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  etr_apply_padding
  detailed_placement
  check_placement
  estimate_parasitics -placement
  etr_placed_figures $stream repaired
}
close $stream

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_design_area
