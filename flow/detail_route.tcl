source flow/setup.tcl
read_db $stage_dir/5_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers

# FILL CELLS
# Before detailed routing, so that the router sees them. No decap cells: they
# break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/6_route.drc.txt

# ANTENNAS
set antenna_violations [check_antennas -report_file $stage_dir/6_route.antenna.txt]
if {$antenna_violations > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  global_connect
  detailed_route -output_drc $stage_dir/6_route.drc.txt
  set antenna_violations [check_antennas -report_file $stage_dir/6_route.antenna.txt]
}

# REPORTS
set drc_file [open $stage_dir/6_route.drc.txt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set report [open $stage_dir/6_route.report.txt w]
puts $report "router violations $drc_count"
puts $report "antenna violations $antenna_violations"
close $report

write_db $stage_dir/6_route.odb
write_def $stage_dir/6_route.def
