# WIRES OF AN ECO
# Reads the spliced DEF, the edited layout with the wires routed while every
# other net was held, checks it and writes the routed database.
source flow/setup.tcl
if {![info exists ::env(ROUTE_DEF)]} {
  error "eco_wires: ROUTE_DEF is not set"
}
read_def $::env(ROUTE_DEF)
source flow/layout.tcl
source flow/$level.tcl

drt::check_drc -output_file $stage_dir/6_route.drc.txt
set drc_file [open $stage_dir/6_route.drc.txt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $stage_dir/6_route.antenna.txt]
set wiring_faults [check_wiring -verbose]

set report [open $stage_dir/6_route.report.txt w]
puts $report "router checker violations $drc_count"
puts $report "antenna violations $antenna_violations"
puts $report "wiring faults $wiring_faults"
close $report
write_db $stage_dir/6_route.odb
write_def $stage_dir/6_route.def
# Loops of wire are listed but join nothing new; any other wiring fault fails
# the stage in the make rule, which reads the list in the log.
if {$drc_count > 0 || $antenna_violations > 0} {
  error "eco_wires: $drc_count router and $antenna_violations antenna violations, see $stage_dir"
}
