# =============================================================================
# handoff_top_func.sdc
# Functional mode of the stand-in chip top
# =============================================================================

# The link partners' registers are taken to be clocked like the register that
# the block's budgets count from, as a balanced chip tree would clock them. The
# budgets therefore move by that register's early and late clock arrival
# (ETR_ARRIVAL_<clock>_early and _late, in ns after the block's clock pin).
set core_early $::env(ETR_ARRIVAL_core_clk_early)
set core_late  $::env(ETR_ARRIVAL_core_clk_late)
set link_early $::env(ETR_ARRIVAL_link_clk_early)
set link_late  $::env(ETR_ARRIVAL_link_clk_late)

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

# The block's model holds its own clock tree, whose delay counts only for
# propagated clocks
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
# scan_en and scan_mode are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Input link (west)
# -----------------------------------------------------------------------------
set_input_delay  -clock link_clk -max [expr {4.9 + $link_late}] [get_ports {in_data[*] in_valid}]
set_input_delay  -clock link_clk -min [expr {0.0 + $link_early}] [get_ports {in_data[*] in_valid}]
set_output_delay -clock link_clk -max [expr {4.9 - $link_early}] [get_ports in_ready]
set_output_delay -clock link_clk -min [expr {0.0 - $link_late}] [get_ports in_ready]

# -----------------------------------------------------------------------------
# Output link (east)
# -----------------------------------------------------------------------------
set_output_delay -clock link_clk -max [expr {5.6 - $link_early}] [get_ports {out_data[*] out_valid}]
set_output_delay -clock link_clk -min [expr {0.0 - $link_late}] [get_ports {out_data[*] out_valid}]
set_input_delay  -clock link_clk -max [expr {5.6 + $link_late}] [get_ports out_ready]
set_input_delay  -clock link_clk -min [expr {0.0 + $link_early}] [get_ports out_ready]

# -----------------------------------------------------------------------------
# Scan ports, idle in this mode
# -----------------------------------------------------------------------------
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  -clock core_clk -max [expr {2.0 + $core_late}] $core_scan_in
set_input_delay  -clock core_clk -min [expr {0.0 + $core_early}] $core_scan_in
set_output_delay -clock core_clk -max [expr {2.0 - $core_early}] $core_scan_out
set_output_delay -clock core_clk -min [expr {0.0 - $core_late}] $core_scan_out
set_input_delay  -clock link_clk -max [expr {2.0 + $link_late}] [get_ports {scan_in[7]}]
set_input_delay  -clock link_clk -min [expr {0.0 + $link_early}] [get_ports {scan_in[7]}]
set_output_delay -clock link_clk -max [expr {2.0 - $link_early}] [get_ports {scan_out[7]}]
set_output_delay -clock link_clk -min [expr {0.0 - $link_late}] [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# The chip's reset sources are asynchronous to both clocks, so their delay is
# bounded to one core period, as inside the block, with no hold check
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# Released through synchronizers in each domain
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
