# Hibbing-ETR: the specification's limits for the block hibbing_etr

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks: slow corner 1.08 V 125 C, setup uncertainty 3% of the period, hold 50 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 12.345                 # 81 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift 25 MHz
uncertainty_ns = [0.05, 1.2]

# Link ports, timed against link_clk

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Decoder throughput on the testbench's sustained workload

[[goal]]
figure = "bench_mbin_per_s"
min = 90.0

# Outline at RTL freeze: a 3,856 x 964 um die (4:1 strip), sized from the frozen
# RTL's cell and macro area at 52% starting utilization

[[goal]]
figure = "die_area_um2"
min = 3710000.0
max = 3720000.0
