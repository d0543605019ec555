kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the corrected estimate of 30,000 cells (first synthesis, six samples a cycle)

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5                 # Gray buses and every other crossing

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.503                  # 117.6 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 24.435                 # 40.92 MHz at +100 ppm
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.7]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 2:1 outline at 52% starting utilization, fixed at RTL freeze
max = 1601000
