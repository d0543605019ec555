# FLOORPLAN
set core_margin {4.8 7.56}
set partition_west 20.0
set partition_south 20.0
set partition_channel 37.8
set east_column 300.0
set sram_strip 85.0
set sram_gap 20.0
set macro_halo 10.0
# Depth of the strip that holds each memory's read registers in front of its pins
set read_fence_depth 20.0
set macro_aiding RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_fifo RM_IHPSG13_1P_256x64_c2_bm_bist

# PINS
set lane_pin_pattern lane_*
set north_pin_patterns {s_axi_* axi_clk axi_rst_n}
set south_pin_patterns {scan_en test_mode scan_in* scan_out*}
set clock_pin core_clk

# POWER GRID
set strap_pitch 75.6

# SCAN
# Each entry: clock port, chains, index of the first chain.
set scan_chains {{core_clk 2 20} {axi_clk 1 22}}

# ROUTING
# Applied once the rows and tracks exist.
proc apply_routing_layers {} {
  set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
}

# PLACEMENT
set placement_density 0.6

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8
# Clocks balanced together, the first as reference: axi_clk is timed against
# core_clk both ways.
set balanced_clocks {core_clk axi_clk}

# REPAIR
# Hold into the SRAMs needs 0.1 ns in hand at the fast corner; less left
# nothing at sign-off.
set hold_margin 0.1

# GLOBAL ROUTING
# Less capacity on the crowded lower layers gives detailed routing room. The
# east column takes the partitions' interfaces north and south beside their
# pins, and needs more of Metal2 and Metal3 than the partition leaves free.
set routing_adjustments {Metal2 0.3 Metal3 0.3 Metal4-TopMetal1 0.1}
