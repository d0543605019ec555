# SPARE GROUPS OF THE TOP
# 25 groups of 18 cells (450, about 3% of the routed cells) along the east
# column and the north strip. Four lie beside each of the register decode, the
# core-side register file's handshake and the collector's level counters,
# where revision B's patch goes; offsets in um from the unit's centre, or
# from the origin for the strip. Around the deskew control's centre the
# routed layout has room for one group in the column (at its west edge); with
# a second target 60 um north that group went west of the column, so the
# other two lie 150 and 250 um south, still within 100 um of its cells.
set spare_targets {
  axi_regs {u_axi_regs.write_address* u_axi_regs.write_strobe* u_axi_regs.phase*} {{0 0} {0 40} {0 -40} {0 80}}
  top_regs {u_top_regs.state* u_top_regs.read_data*} {{0 0} {0 40} {0 -40} {0 80}}
  meas_collector {u_meas_collector.level*} {{0 0} {0 40} {0 -40} {0 80}}
  deskew_ctrl {u_deskew_ctrl.*} {{0 0} {0 -150} {0 -250}}
  column_stage_0 {u_column0.*} {{0 0}}
  column_stage_1 {u_column1.*} {{0 0}}
  column_stage_2 {u_column2.*} {{0 0}}
  column_stage_3 {u_column3.*} {{0 0}}
  north_strip {} {{250 3770} {550 3770} {850 3770} {1150 3770} {1450 3770} {1700 3770}}
}
