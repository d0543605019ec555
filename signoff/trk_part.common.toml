# What the partition's sign-off configurations share: the 117.6 MHz product
# (trk_part.toml) and the 133.3 MHz grade (trk_part_g133.toml).
patience = 2

# KIT VIEWS
# The layout is built on the kit's own technology LEF, whose TopVia1 rule the power grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# PORT BUDGETS
# The east ports meet a column-stage register of the top beside the east edge; the constraints give the derivation
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["lane_data*"]
input_ns = [3.0, 10.0]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "epoch_strobe", "dsk_*", "word_*", "aid_*", "meas_*", "cfg_*", "lane_count*", "lane_phase*", "lane_up"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_capture.write_pointer_gray*", "u_lane_capture.sample_count_gray*"]
reason = "Gray write pointer and sample counter into core_clk, one bit changing per lane edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_capture.lane_running*"]
reason = "lane side out of reset, a level that rises once per lane reset; the buffer reset clears the last stage at once, and core registers outside the buffer reset take that fall only through u_lane_capture.lane_up"

[[crossing]]
scheme = "qualified"
from = ["u_lane_capture.entry*"]
reason = "buffer entries are written two core cycles before the write pointer that covers them is seen, and read only behind it"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_capture.read_pointer_gray*"]
reason = "Gray read pointer into lane_clk"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "lane reset: asserts the buffer reset in both domains at once, released by a synchronizer in each. On the core side the assertion leaves the buffer reset through one register, u_lane_capture.lane_up, which lane position, the sample buffer, the loss pulse and the ports take"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_lane_capture.u_lane_side_reset.stage*"]
modes = ["func"]
reason = "core reset into the lane side of the buffer: asserted at once, released by the lane side's synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by the tester for a whole test, and at 0 in functional use"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are whole words at byte addresses; the top answers an address with these bits set with SLVERR and never passes it on"
