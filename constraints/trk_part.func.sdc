# CORE CLOCK
# The grade sets the period: 117.6 MHz, or 133.3 MHz with GRADE at g133
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set core_period [dict get {"" 8.503 g133 7.5} $grade]
create_clock -name core_clk -period $core_period -waveform [list 0.0 [expr {$core_period / 2.0}]] [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCK
# 40.92 MHz at +100 ppm, asynchronous to core_clk; the crossings below bound every path between them
create_clock -name lane_clk -period 24.435 -waveform {0.0 12.2175} [get_ports lane_clk]
set_clock_uncertainty -setup 0.7 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# TEST MODE
# Functional use holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional use holds the reset bypass and clock gate test enables off
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival lane_clk]

# LANE INTERFACE
# The front end launches 3.0 to 10.0 ns after the rising edge at the pin
set_input_delay -clock lane_clk -min 3.0 [get_ports {lane_data[*]}]
set_input_delay -clock lane_clk -max 10.0 [get_ports {lane_data[*]}]

# EAST INTERFACE
# Each east port meets a column-stage register of the top beside the east edge, on a clock balanced to this one.
# Input, late: clock to output 0.40 + buffer and wire 0.40 + skew across the levels 0.70 = 1.5 ns.
# Output, late: buffer and wire 0.45 + setup 0.35 + skew across the levels 0.70 = 1.5 ns.
# Early: the column stage launches 0.2 ns after its edge at the fast corner, and the top repairs its own hold, so 0.0 ns.
set east_inputs [get_ports {core_rst_n epoch_strobe dsk_load dsk_base[*] dsk_block[*] word_release aid_ack aid_rate[*] meas_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set east_outputs [get_ports {lane_count[*] lane_phase[*] lane_phase_valid lane_up word_ready aid_req aid_chan[*] meas_valid meas_data[*] cfg_done cfg_rdata[*]}]
set_input_delay {*}$core_outside -max 1.5 $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max 1.5 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# SCAN PORTS
# On the east edge like the other east ports; chain 4 shifts on lane_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 1.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$lane_outside -max 1.5 [get_ports {scan_in[4]}]
set_input_delay {*}$lane_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$lane_outside -max 1.5 [get_ports {scan_out[4]}]
set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[4]}]

# LANE TO CORE CROSSINGS
# Write pointer: Gray coded, into its two-stage synchronizer beside it
set_max_delay 8.5 -ignore_clock_latency -from [get_cells {u_lane_capture.write_pointer_gray*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_lane_capture.write_pointer_gray*}] -to [get_clocks core_clk]
# Sample counter: Gray coded, into its two-stage synchronizer beside it
set_max_delay 8.5 -ignore_clock_latency -from [get_cells {u_lane_capture.sample_count_gray*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_lane_capture.sample_count_gray*}] -to [get_clocks core_clk]
# Lane-running flag: a level that rises once after each lane reset, into its synchronizer
set_max_delay 8.5 -ignore_clock_latency -from [get_cells {u_lane_capture.lane_running*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_lane_capture.lane_running*}] -to [get_clocks core_clk]
# Buffer entries: held two core cycles before the write pointer that covers them is seen, so the bound and the pointer's synchronizer order them
set_max_delay 8.5 -ignore_clock_latency -from [get_cells {u_lane_capture.entry*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_lane_capture.entry*}] -to [get_clocks core_clk]

# CORE TO LANE CROSSINGS
# Read pointer: Gray coded, into its two-stage synchronizer beside it
set_max_delay 8.5 -ignore_clock_latency -from [get_cells {u_lane_capture.read_pointer_gray*}] -to [get_clocks lane_clk]
set_false_path -hold -from [get_cells {u_lane_capture.read_pointer_gray*}] -to [get_clocks lane_clk]
# Buffer reset: the core reset clears the lane side at once and is released through the lane side's synchronizer
set_max_delay 8.5 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks lane_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks lane_clk]

# LANE RESET
# Asynchronous at the pin; it meets only the buffer's two reset synchronizers, and the bound keeps assertion prompt
set_max_delay 8.5 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
