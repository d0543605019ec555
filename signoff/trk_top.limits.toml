kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5                 # Gray buses and every other crossing

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.503                  # 117.6 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 17.006                 # core_clk divided by two
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 24.435                 # 40.92 MHz at +100 ppm
uncertainty_ns = [0.05, 0.7]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.7]

# PORT BUDGETS
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [3.0, 10.0]             # front-end clock-to-output after the rising edge at the pin
against = "pin"

[[timing.port]]
name = ["aid_*", "meas_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

# THROUGHPUT
[[goal]]
figure = "bench_block_cycles"      # busiest block of the workload run, in core cycles
max = 2943

# OUTLINE
[[goal]]
figure = "die_area_um2"            # four partition outlines, their channels, the north SRAM strip and the east column, fixed at RTL freeze
max = 8330000
