source flow/setup.tcl
read_db $stage_dir/3_place.odb
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers

# CLOCK TREES
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_args
report_cts -out_file $stage_dir/4_cts.tree.txt

# CLOCKS BALANCED TOGETHER
# The tree builder balances each clock on its own. Each further clock of the
# list gets a chain of buffers at its port until its registers' mean arrival at
# the slow corner lies within half a buffer of the first clock's.
source flow/arrivals.tcl
if {[llength $balanced_clocks] > 1} {
  estimate_parasitics -placement
  set reference [get_clocks [lindex $balanced_clocks 0]]
  set target [mean_arrival $reference slow]
  foreach name [lrange $balanced_clocks 1 end] {
    set clock [get_clocks $name]
    set port_net [[[ord::get_db_block] findBTerm $name] getNet]
    set gap [expr {$target - [mean_arrival $clock slow]}]
    set step 0.0
    set chain 0
    while {$gap > $step / 2 && $chain < 40} {
      set buffer [insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${name}_delay]
      set_dont_touch $buffer
      incr chain
      estimate_parasitics -placement
      set next_gap [expr {$target - [mean_arrival $clock slow]}]
      set step [expr {$gap - $next_gap}]
      set gap $next_gap
    }
    if {$gap > $step} {
      error [format "%s stays %.3f ns before %s after %d buffers" $name $gap [get_name $reference] $chain]
    }
    puts [format "%s: %d buffers at the port, %.3f ns from %s" $name $chain $gap [get_name $reference]]
  }
  detailed_placement
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
# Delay cells are kept for hold repair.
unset_dont_use {sg13g2_dlygate4sd*}
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report_stage 4_cts
source flow/stage_report.tcl

write_db $stage_dir/4_cts.odb
write_def $stage_dir/4_cts.def
