# FLOORPLAN
set utilization 0.52
set aspect_ratio 2.0
# Outline at RTL freeze: 2:1 at 52% of the cells of the time
set die_size {1778.88 899.64}
# One row north and south, so that the cells added since the freeze keep the core near 52%
set core_margin {4.8 3.78}
set macro_halo 10.0
# Depth of the strip that holds each memory's read registers in front of its pins
set read_fence_depth 20.0
set macro_sample RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_state RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_history RM_IHPSG13_1P_512x32_c2_bm_bist

# PINS
set lane_pins {lane_clk lane_data[3] lane_data[2] lane_data[1] lane_data[0] lane_rst_n}
set lane_pin_pitch 20.0
set lane_reach 95.0
set clock_pin core_clk

# POWER GRID
set strap_pitch 75.6

# SCAN
# Each entry: clock port, chains, index of the first chain.
set scan_chains {{core_clk 4 0} {lane_clk 1 4}}

# ROUTING
# Applied once the rows and tracks exist.
proc apply_routing_layers {} {
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
}

# PLACEMENT
set placement_density 0.65

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8
# Clocks balanced together, the first as reference; the lane clock is
# asynchronous to core_clk.
set balanced_clocks {}

# REPAIR
# Hold into the SRAMs needs 0.1 ns in hand at the fast corner; less left
# nothing at sign-off.
set hold_margin 0.1

# GLOBAL ROUTING
# Less capacity on the crowded lower layers gives detailed routing room.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
