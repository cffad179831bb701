# =============================================================================
# func.sdc
# Functional mode: core and link clocks, link ports
# =============================================================================

source /opt/signoff/sdc.tcl

set link_inputs   [get_ports {in_data[*] in_valid}]
set link_ready    [get_ports in_ready]
set output_data   [get_ports {out_data[*] out_valid}]
set output_ready  [get_ports out_ready]
set resets        [get_ports {core_rst_n link_rst_n}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# link_clk
# -----------------------------------------------------------------------------
create_clock -name link_clk -period 12.345 [get_ports link_clk]
set_clock_uncertainty -setup 0.37 [get_clocks link_clk]
set_clock_uncertainty -hold  0.05 [get_clocks link_clk]

# -----------------------------------------------------------------------------
# Variation, drivers and loads
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# Sign-off holds the test inputs inactive in this mode. The flow times them
# instead, so that repair also sees the scan enable and the shift paths.
set core_clock [at_mean_arrival core_clk]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is low in functional operation, so every scan flip-flop takes D
  set_case_analysis 0 [get_ports scan_en]
  # scan_mode is low in functional operation, so the reset synchronizers are used
  set_case_analysis 0 [get_ports scan_mode]
} else {
  set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]
  # The test inputs change only between shift and capture, several tester
  # cycles apart, so the flow bounds their fanout trees, in both domains, to
  # four core periods
  set_max_delay 33.332 -from [get_ports {scan_en scan_mode}]
}

# -----------------------------------------------------------------------------
# Input link (west), budgets from the mean clock arrival
# -----------------------------------------------------------------------------
set link_clock [at_mean_arrival link_clk]
set_input_delay  {*}$link_clock -max 4.9 $link_inputs
set_input_delay  {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max 4.9 $link_ready
set_output_delay {*}$link_clock -min 0.0 $link_ready

# -----------------------------------------------------------------------------
# Output link (east)
# -----------------------------------------------------------------------------
set_output_delay {*}$link_clock -max 5.6 $output_data
set_output_delay {*}$link_clock -min 0.0 $output_data
set_input_delay  {*}$link_clock -max 5.6 $output_ready
set_input_delay  {*}$link_clock -min 0.0 $output_ready

# -----------------------------------------------------------------------------
# Scan ports, idle in this mode
# -----------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$link_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$link_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_clock -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# The resets are asserted asynchronously and released through synchronizers in
# each domain, so their delay is bounded to one core period with no hold check.
set_max_delay 8.333 -ignore_clock_latency -from $resets
# Release is synchronized in each domain, so the reset ports have no hold requirement
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Crossings between core_clk and link_clk
# -----------------------------------------------------------------------------
# Only Gray-coded buffer pointers and the reset bridges cross, each into a
# two-flop synchronizer. The skew between pointer bits is held under one core
# period, and a crossing has no hold relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Asynchronous clocks, so no hold relation from the core domain to the link domain
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Bounded like the opposite direction, for the same pointers and bridges
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation from the link domain to the core domain
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
