source flow/setup.tcl
read_verilog $::env(PART_NETLIST)
read_verilog $stage_dir/final.v
link_design -hier $level
source flow/$level.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $stage_dir/final.spef
# Linking with hierarchy gives each copy a module name of its own.
set partitions [get_cells -filter "ref_name =~ trk_part*" *]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PART_SPEF)
}

# Unused SRAM outputs drive nothing and have no wire; any other driver
# without parasitics is a fault.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found *" $name] || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] drivers without parasitics, such as [lrange $bare 0 4]"
}

# CLOCK TREES ACROSS THE LEVELS
# Arrivals at every register of both levels; the balanced clocks also as one
# group. Setup and hold stay with each level's own run, whose constraints hold
# the crossings inside the partitions.
source flow/arrivals.tcl
set report [open $stage_dir/flat.report.txt w]
foreach timing_corner $corners {
  set group {}
  foreach clock [all_clocks] {
    set arrivals [clock_arrivals $clock $timing_corner]
    if {[get_name $clock] in $balanced_clocks} {
      set group [concat $group $arrivals]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-6s tree  %-13s insertion %.3f to %.3f skew %.3f registers %d" \
      $timing_corner [get_name $clock] $earliest $latest [expr {$latest - $earliest}] [llength $arrivals]]
  }
  set earliest [tcl::mathfunc::min {*}$group]
  set latest [tcl::mathfunc::max {*}$group]
  puts $report [format "%-6s tree  %-13s insertion %.3f to %.3f skew %.3f registers %d" \
    $timing_corner [join $balanced_clocks +] $earliest $latest [expr {$latest - $earliest}] [llength $group]]
}
close $report

set report [open $stage_dir/flat.report.txt]
puts [read $report]
close $report
