# =============================================================================
# shift.sdc
# Scan shift mode: both clocks from the tester at 25 MHz
# =============================================================================

source /opt/signoff/sdc.tcl

set link_inputs   [get_ports {in_data[*] in_valid}]
set link_ready    [get_ports in_ready]
set output_data   [get_ports {out_data[*] out_valid}]
set output_ready  [get_ports out_ready]
set resets        [get_ports {core_rst_n link_rst_n}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set link_scan_in  [get_ports {scan_in[7]}]
set link_scan_out [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# link_clk
# -----------------------------------------------------------------------------
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 1.2  [get_clocks link_clk]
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
# scan_en is high while shifting, so every scan flip-flop takes SCD
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high in test, so the reset ports reach the flip-flops directly
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Scan chains: chains 0 to 6 on core_clk, chain 7 on link_clk
# -----------------------------------------------------------------------------
set core_clock [at_mean_arrival core_clk]
set link_clock [at_mean_arrival link_clk]
set_input_delay  {*}$core_clock -max 10.0 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0  $core_scan_in
set_output_delay {*}$core_clock -max 10.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0  $core_scan_out
set_input_delay  {*}$link_clock -max 10.0 $link_scan_in
set_input_delay  {*}$link_clock -min 0.0  $link_scan_in
set_output_delay {*}$link_clock -max 10.0 $link_scan_out
set_output_delay {*}$link_clock -min 0.0  $link_scan_out

# -----------------------------------------------------------------------------
# Link ports, held to their functional budgets
# -----------------------------------------------------------------------------
set_input_delay  {*}$link_clock -max 4.9 $link_inputs
set_input_delay  {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max 4.9 $link_ready
set_output_delay {*}$link_clock -min 0.0 $link_ready
set_output_delay {*}$link_clock -max 5.6 $output_data
set_output_delay {*}$link_clock -min 0.0 $output_data
set_input_delay  {*}$link_clock -max 5.6 $output_ready
set_input_delay  {*}$link_clock -min 0.0 $output_ready

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The tester holds both resets released while shifting. With scan_mode high they
# reach every flip-flop directly, so their delay is bounded to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from $resets
# No hold relation to a clock, since the resets stay released during the shift
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Crossings between core_clk and link_clk
# -----------------------------------------------------------------------------
# The chains never cross domains, and the functional crossings keep their
# synchronizers. The tester clocks are asynchronous to each other, so the
# crossings are bounded to half the shift period and have no hold relation.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Asynchronous tester clocks, no hold relation from core to link
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Bounded like the opposite direction
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Asynchronous tester clocks, no hold relation from link to core
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
