kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # ceiling: twice the planned 12,000 cells of the top's own logic

# SPEED GRADE 133: the top with core_clk at 133.3 MHz and axi_clk at 66.7 MHz, in the outline of the 117.6 MHz top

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
period_ns = 7.5                    # 133.3 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 15.0                   # core_clk divided by two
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

# PORT BUDGETS: the chip's budgets in ns, as at 117.6 MHz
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
figure = "bench_block_cycles"      # busiest block of the workload run; a block of 1,024 samples at 40.92 Msps +100 ppm is 3,336 cycles at 133.3 MHz
max = 3336

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the 117.6 MHz top's outline: the grade drops into the same chip floorplan
max = 8330000
