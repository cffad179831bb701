# =============================================================================
# placed_report.tcl
# Slow-corner timing and checks of the placed design
# =============================================================================

source $::env(ETR_SETUP_TCL)

set report $::env(REPORTS_DIR)/placed_timing.rpt
set block [etr_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [etr_um [$master getWidth]] * [etr_um [$master getHeight]]}]
}

estimate_parasitics -placement
set stream [open $report w]
puts $stream "cells            $cells"
puts $stream "cell_area_um2    [format %.0f $cell_area]"
puts $stream "slow_wns_ns      [format %.3f [sta::worst_slack -max -corner slow]]"
puts $stream "slow_tns_ns      [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $stream "fast_hold_ns     [format %.3f [sta::worst_slack -min -corner fast]]"
close $stream
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_design_area
