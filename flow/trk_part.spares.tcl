# SPARE GROUPS OF THE PARTITION
# 35 groups of 18 cells (630, about 2% of the routed cells) on a 7 by 5 grid;
# the grid point nearest each unit below moves onto the unit's centre.
set spare_grid {7 5}
set spare_units {
  part_regs {u_part_regs.*} 1
  loop_update {u_loop_update.state* u_loop_update.loop_request* u_loop_update.loop_write* u_loop_update.reads_done* u_loop_update.smoother_start* u_loop_update.access_word* u_loop_update.return_word*} 1
  smoother {u_loop_update.u_smoother.*} 1
  lane_capture_core {u_lane_capture.u_core_side_reset.* u_lane_capture.u_write_pointer_sync.* u_lane_capture.u_sample_count_sync.* u_lane_capture.u_running_sync.* u_lane_capture.read_pointer*} 1
}

# Grid point 12 (1395, 271 um) lies in the loop update's dense logic, where
# the routed layout has no two adjacent rows with room for a group within
# about 160 um; its group then went to 1389, 76 um, beside point 5's, and
# left cells up to 260 um from any group around 1410, 350 um. Moved east of
# that area, its group lands beside the free rows at about 1580, 336 um.
set spare_moves {12 {1560 330}}

# A group placed here in the first run had a tie net that the router took up
# to Metal3.
set spare_avoid {{780 590 880 630}}
