# What the top's sign-off configurations share: the 117.6 MHz product
# (trk_top.toml) and the 133.3 MHz grade (trk_top_g133.toml).
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# KIT VIEWS
# The layout is built on the kit's own technology LEF, whose TopVia1 rule the power grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition macro comes from the build folder that each top configuration
# names in its [vars] as part: the product's tops take trk_part, the 133.3 MHz
# grade's top takes trk_part_g133, whose views are timed at 7.5 ns.
[[macro]]
name = "trk_part"
lef = "build/$part/views/trk_part.lef"
gds = "build/$part/final.gds"
lib = { slow = "build/$part/views/trk_part_slow.lib", typical = "build/$part/views/trk_part_typ.lib", fast = "build/$part/views/trk_part_fast.lib" }

# PORT BUDGETS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# The functional budgets hold in shift mode too
[[timing.port]]
name = ["lane_data*"]
modes = ["shift"]
input_ns = [3.0, 10.0]

[[timing.port]]
name = ["aid_*", "meas_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset: asserted asynchronously and released through its synchronizer. The AXI side takes the signals that it clears at once (running, busy, done, read data) each into one register, u_axi_regs.core_up, core_busy_seen, core_done_seen and core_data, and an answer leaves one edge after it is taken, with only the response code looking at running then"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi_regs.response*", "u_axi_regs.answer_unseen"]
modes = ["func"]
reason = "AXI reset pin into the response registers, which take no answer while it is low and show the values before an answer whose valid it hid; none of them feeds the core side, and the synchronizer clears them at its second edge"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset: synchronized for assertion and release, so that no axi_clk to core_clk path loses its timing; the pin also gates the readies and valids at the ports"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
reason = "each lane reset passes straight to its partition, whose own run holds its two reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_column*.reset_stage"]
to = ["u_part*.core_rst_n"]
reason = "each partition's core reset also clears its lane side at once, and the partition's own run holds the lane side's reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs carry no data while scan_en is 0"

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
names = ["aid_data[32]", "aid_data[33]", "aid_data[34]", "aid_data[35]", "aid_data[36]", "aid_data[37]", "aid_data[38]", "aid_data[39]", "aid_data[40]", "aid_data[41]", "aid_data[42]", "aid_data[43]", "aid_data[44]", "aid_data[45]", "aid_data[46]", "aid_data[47]", "aid_data[48]", "aid_data[49]", "aid_data[50]", "aid_data[51]", "aid_data[52]", "aid_data[53]", "aid_data[54]", "aid_data[55]", "aid_data[56]", "aid_data[57]"]
reason = "bits 57 to 32 of an aiding word are ignored by the interface, which carries the rate in 31 to 0 and the channel in 63 to 58"

