# LANE CAPTURE
# The lane clock's registers stay within reach of the lane pins, in a fence
# whose far corners lie that far from the outermost pins. The placers take one
# box to a region.
source flow/clocks.tcl
set region [odb::dbRegion_create $block lane_capture]
$region setRegionType EXCLUSIVE
set outer [expr {([llength $lane_pins] - 1) * $lane_pin_pitch / 2}]
set depth [expr {$lane_reach / sqrt(2)}]
set half_height [expr {$outer + $lane_reach / sqrt(2)}]
odb::dbBox_create $region \
  [expr {round($core_x0 * $dbu)}] [expr {round(($middle_y - $half_height) * $dbu)}] \
  [expr {round($depth * $dbu)}] [expr {round(($middle_y + $half_height) * $dbu)}]

set group [odb::dbGroup_create $region lane_capture]
set members 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_port [$clock getNet]] eq "lane_clk"} {
    $group addInst $inst
    incr members
  }
}
puts "lane capture region: $members registers"

# MEMORY READ REGISTERS
foreach master [list $macro_sample $macro_state $macro_history] {
  fence_read_registers [macro_of $master] $macro_halo $read_fence_depth
}
