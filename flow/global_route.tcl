source flow/setup.tcl
read_db $stage_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers

# EDGE DIODES
source flow/edge_diodes.tcl
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The router writes the congestion report only where it finds congestion.
file delete $stage_dir/5_grt.congestion.txt
global_route -congestion_report_file $stage_dir/5_grt.congestion.txt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# Delay cells are kept for hold repair.
unset_dont_use {sg13g2_dlygate4sd*}
repair_timing -setup -hold -hold_margin $hold_margin
# Timing repair leaves small buffers on long nets, whose extracted load can pass
# the cells' limit: a margin keeps them clear of it.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
# An incremental route that ends clean stores no markers and writes the first
# route's markers again as its report: drop them, so that the count below is
# the overflow of the guides that detailed routing takes.
file delete $stage_dir/5_grt.congestion.txt
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $first_markers
}
global_route -end_incremental -congestion_report_file $stage_dir/5_grt.congestion.txt
global_connect
check_placement

# REPORTS
estimate_parasitics -global_routing
set report_stage 5_grt
source flow/stage_report.tcl

# Each congested gcell edge is an entry of the congestion report, with the
# tracks it lacks.
set edges 0
set overflow 0
if {[file exists $stage_dir/5_grt.congestion.txt]} {
  set congestion [open $stage_dir/5_grt.congestion.txt]
  foreach line [split [read $congestion] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr edges
      incr overflow $tracks
    }
  }
  close $congestion
}
set report [open $stage_dir/5_grt.report.txt a]
puts $report "overflow $overflow tracks on $edges gcell edges"
puts $report "antenna violations [check_antennas]"
close $report
puts "overflow $overflow tracks on $edges gcell edges"

write_db $stage_dir/5_grt.odb
write_def $stage_dir/5_grt.def
