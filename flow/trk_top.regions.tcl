# CHANNELS
# The channels between and below the partitions carry wires, not cells: soft
# blockages keep the placer's logic out of them and leave room for buffers.
set previous_top [expr {round($core_y0 * $dbu)}]
foreach partition [lreverse $partitions] {
  set box [$partition getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] $previous_top [$box xMax] [$box yMin]]
  $blockage setSoft
  set previous_top [$box yMax]
}

# MEMORY READ REGISTERS
foreach master [list $macro_aiding $macro_fifo] {
  fence_read_registers [macro_of $master] $macro_halo $read_fence_depth
}
