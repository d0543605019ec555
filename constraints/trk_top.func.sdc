# CORE CLOCK
# The grade sets the period: 117.6 MHz, or 133.3 MHz with GRADE at g133
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set core_period [dict get {"" 8.503 g133 7.5} $grade]
create_clock -name core_clk -period $core_period -waveform [list 0.0 [expr {$core_period / 2.0}]] [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# AXI CLOCK
# core_clk divided by two outside, rising with it, so the paths between the two are timed both ways
create_clock -name axi_clk -period [expr {2.0 * $core_period}] -waveform [list 0.0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# LANE CLOCKS
# 40.92 MHz at +100 ppm, asynchronous to core_clk and to each other; the crossings lie inside the partitions
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 24.435 -waveform {0.0 12.2175} [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 0.7 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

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
set axi_outside [at_mean_arrival axi_clk]

# LANE INTERFACE
# The front end launches 3.0 to 10.0 ns after the rising edge at the pin
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -min 3.0 [get_ports lane_data$lane*]
    set_input_delay -clock lane_clk$lane -max 10.0 [get_ports lane_data$lane*]
}

# EAST INTERFACE
set east_inputs [get_ports {aid_valid aid_data[*] meas_ready}]
set east_outputs [get_ports {aid_ready meas_valid meas_data[*]}]
set_input_delay {*}$core_outside -max 4.3 $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max 3.8 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# AXI INTERFACE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 6.8 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.8 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN PORTS
# The tester's budget; chain 5p+c is chain c of partition p, 20 and 21 shift on core_clk and 22 on axi_clk.
# The lane chains' registers lie inside the partitions, so their budget counts from the lane clock at the pin
set core_scan_inputs {}
set core_scan_outputs {}
foreach part {0 1 2 3} {
    set_input_delay -clock lane_clk$part -max 6.0 [get_ports "scan_in[[expr {5 * $part + 4}]]"]
    set_input_delay -clock lane_clk$part -min 0.0 [get_ports "scan_in[[expr {5 * $part + 4}]]"]
    set_output_delay -clock lane_clk$part -max 6.0 [get_ports "scan_out[[expr {5 * $part + 4}]]"]
    set_output_delay -clock lane_clk$part -min 0.0 [get_ports "scan_out[[expr {5 * $part + 4}]]"]
    foreach chain {0 1 2 3} {
        lappend core_scan_inputs "scan_in[[expr {5 * $part + $chain}]]"
        lappend core_scan_outputs "scan_out[[expr {5 * $part + $chain}]]"
    }
}
lappend core_scan_inputs {scan_in[20]} {scan_in[21]}
lappend core_scan_outputs {scan_out[20]} {scan_out[21]}
set_input_delay {*}$core_outside -max 6.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 6.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi_outside -max 6.0 [get_ports {scan_in[22]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$axi_outside -max 6.0 [get_ports {scan_out[22]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[22]}]
# Scan ports carry no data while scan_en is 0, and the chains run unregistered to the south edge; shift mode times them
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# PARTITION CORE RESET
# Each column stage drives its partition's core reset on core_clk. Inside, the reset also clears the lane side at once,
# which releases it through its own synchronizer.
foreach part {0 1 2 3} {
    set_max_delay 8.5 -ignore_clock_latency -through [get_pins u_part$part/core_rst_n] -to [get_clocks lane_clk$part]
    set_false_path -hold -through [get_pins u_part$part/core_rst_n] -to [get_clocks lane_clk$part]
}

# ASYNCHRONOUS RESETS
# Each reset port meets reset synchronizers, here or inside a partition, and axi_rst_n also takes the AXI readies
# and valids low at the ports and stops the response registers' loads. The bound keeps assertion prompt.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
