# =============================================================================
# handoff_top_shift.sdc
# Scan shift mode of the stand-in chip top
# =============================================================================

# Budgets move by the reference register's clock arrival, as in the
# functional mode
set core_early $::env(ETR_ARRIVAL_core_clk_early)
set core_late  $::env(ETR_ARRIVAL_core_clk_late)
set link_early $::env(ETR_ARRIVAL_link_clk_early)
set link_late  $::env(ETR_ARRIVAL_link_clk_late)

# -----------------------------------------------------------------------------
# core_clk and link_clk from the tester
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 1.2  [get_clocks link_clk]
set_clock_uncertainty -hold  0.05 [get_clocks link_clk]

# The block's model holds its own clock tree
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Variation, drivers and loads
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
# The model's input checks already hold the block's 5% derates, and its
# output arcs read no better than the block's own timing without one, so the
# instance gets no derate of its own
set_timing_derate -early -cell_delay 1.0 [get_cells u_etr]
set_timing_derate -late  -cell_delay 1.0 [get_cells u_etr]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# scan_en is high while shifting
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high throughout test
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Scan chains: chains 0 to 6 on core_clk, chain 7 on link_clk
# -----------------------------------------------------------------------------
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  -clock core_clk -max [expr {10.0 + $core_late}] $core_scan_in
set_input_delay  -clock core_clk -min [expr {0.0 + $core_early}]  $core_scan_in
set_output_delay -clock core_clk -max [expr {10.0 - $core_early}] $core_scan_out
set_output_delay -clock core_clk -min [expr {0.0 - $core_late}]  $core_scan_out
set_input_delay  -clock link_clk -max [expr {10.0 + $link_late}] [get_ports {scan_in[7]}]
set_input_delay  -clock link_clk -min [expr {0.0 + $link_early}]  [get_ports {scan_in[7]}]
set_output_delay -clock link_clk -max [expr {10.0 - $link_early}] [get_ports {scan_out[7]}]
set_output_delay -clock link_clk -min [expr {0.0 - $link_late}]  [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Link ports, held to their functional budgets
# -----------------------------------------------------------------------------
set_input_delay  -clock link_clk -max [expr {4.9 + $link_late}] [get_ports {in_data[*] in_valid}]
set_input_delay  -clock link_clk -min [expr {0.0 + $link_early}] [get_ports {in_data[*] in_valid}]
set_output_delay -clock link_clk -max [expr {4.9 - $link_early}] [get_ports in_ready]
set_output_delay -clock link_clk -min [expr {0.0 - $link_late}] [get_ports in_ready]
set_output_delay -clock link_clk -max [expr {5.6 - $link_early}] [get_ports {out_data[*] out_valid}]
set_output_delay -clock link_clk -min [expr {0.0 - $link_late}] [get_ports {out_data[*] out_valid}]
set_input_delay  -clock link_clk -max [expr {5.6 + $link_late}] [get_ports out_ready]
set_input_delay  -clock link_clk -min [expr {0.0 + $link_early}] [get_ports out_ready]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The tester holds both resets released while shifting, so their delay is
# bounded to half the shift period, as inside the block
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# No hold relation, since the resets stay released during the shift
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
