kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the corrected estimate of 30,000 cells, as at 117.6 MHz

# SPEED GRADE 133: the partition with core_clk at 133.3 MHz, in the outline of the 117.6 MHz partition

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
period_ns = 7.5                    # 133.3 MHz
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
figure = "die_area_um2"            # the 117.6 MHz partition's 2:1 outline: the grade drops into the same top floorplan
max = 1601000
