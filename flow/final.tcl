source flow/setup.tcl
read_db $stage_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/layout.tcl
source flow/$level.tcl

# LAYOUT
# Written before extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells {sg13g2_fill_*} $stage_dir/final.v

# CHECKS
check_placement
drt::check_drc -output_file $stage_dir/final.drc.txt
set drc_file [open $stage_dir/final.drc.txt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $stage_dir/final.antenna.txt]

# TIMING
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
set report_stage final
source flow/stage_report.tcl

set report [open $stage_dir/final.report.txt a]
puts $report "router checker violations $drc_count"
puts $report "antenna violations $antenna_violations"
close $report
