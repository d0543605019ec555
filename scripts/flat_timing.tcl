# INPUTS
foreach name {MODE CORNER MACROS TOP_NETLIST TOP_SPEF TOP_SDC PART_NETLIST PART_SPEF PART_SDC REPORT} {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF TOP_SDC PART_NETLIST PART_SPEF PART_SDC} {
  if {![file isfile $::env($name)]} {
    error "flat timing: missing input $::env($name)"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
set macro_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}

# NETLISTS
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trk_top
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == trk_part" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "flat timing: expected partitions u_part0 to u_part3, found [join $partitions {, }]"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}

# Outputs that drive nothing, such as unused SRAM outputs, have no wire; any
# other driver without parasitics fails the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {$bare ne {}} {
  error "flat timing: [llength $bare] drivers without parasitics, such as [join [lrange $bare 0 4] {, }]"
}

# CONSTRAINTS
# WINDOW_SDC, where set, lists constraints read after the top's own, such as
# the window between the two synchronous clock pins.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set window_sdcs {}
if {[info exists ::env(WINDOW_SDC)]} {
  set window_sdcs $::env(WINDOW_SDC)
}
foreach sdc $window_sdcs {
  if {![file isfile $sdc]} {
    error "flat timing: missing input $sdc"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARTITION CROSSINGS
# The top's constraints leave the crossings inside each partition to the
# partition's own. Its register exceptions apply here under each instance
# name, with that partition's lane clock; the exceptions on its reset ports are
# the top's own, on the pins and ports that drive them.
set file [open $::env(PART_SDC)]
set partition_constraints [read $file]
close $file
set promoted 0
foreach line [split $partition_constraints "\n"] {
  if {![regexp {^set_(max_delay|false_path)\M.*\[get_cells \{([^\}]+)\}\]} $line -> - pattern]} {
    continue
  }
  foreach partition $partitions {
    set lane_clock lane_clk[string index $partition end]
    if {[get_cells -quiet $partition/$pattern] eq ""} {
      error "flat timing: $partition/$pattern matches no register"
    }
    eval [string map [list "get_cells \{" "get_cells \{$partition/" {get_clocks lane_clk]} "get_clocks $lane_clock\]"] $line]
    incr promoted
  }
}
if {$promoted == 0} {
  error "flat timing: no register exceptions in $::env(PART_SDC)"
}

# SLACK BY CLOCK
# Each endpoint counts under the clock that captures it, whatever its path
# group; TNS sums the worst slack of each failing endpoint.
set report [open $::env(REPORT) w]
puts $report "Flat timing, $mode mode, $corner corner: both levels from their routed netlists and extracted wires"
puts $report "$promoted partition exceptions applied under u_part0 to u_part3"
puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set row [list $name]
  foreach side {max min} {
    set worst {}
    foreach path_end [find_timing_paths -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    set slacks {}
    foreach path_end [find_timing_paths -to $clock -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    }
    if {$worst eq {}} {
      lappend row - - -
      lappend failures "$name [dict get {max setup min hold} $side]: no endpoint timed"
      continue
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $slacks]]
    lappend row [format %.3f $worst] [format %.3f $total] [dict size $slacks]
    if {$worst < 0.0} {
      lappend failures [format "%s %s WNS %.3f ns, TNS %.3f ns over %d endpoints" $name [dict get {max setup min hold} $side] $worst $total [dict size $slacks]]
    }
  }
  puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" {*}$row]
}

# HOLD IN THE TOP'S OWN LOGIC
# Where OWN_HOLD_MIN is set, every hold path that starts and ends at a
# register or SRAM of the top itself, outside the partitions, must keep at
# least that slack. Ports and the partitions' pins are left to their budgets.
if {[info exists ::env(OWN_HOLD_MIN)]} {
  set own_limit $::env(OWN_HOLD_MIN)
  proc own_pin {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
      return 0
    }
    return [expr {![string match {u_part[0-3]/*} $name]}]
  }
  set own_worst {}
  set own_paths {}
  set own_count 0
  # The worst path to an endpoint may come from a partition or a port, so
  # several paths are taken to each.
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $own_limit] {
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    set end [get_property $path_end endpoint]
    if {![own_pin $start] || ![own_pin $end]} {
      continue
    }
    set key "[get_full_name $start] [get_full_name $end]"
    if {[dict exists $own_paths $key]} {
      continue
    }
    set slack [get_property $path_end slack]
    dict set own_paths $key $slack
    incr own_count
    if {$own_worst eq {} || $slack < $own_worst} {
      set own_worst $slack
    }
  }
  # The worst of all such paths, for the record, whatever its slack.
  set own_all {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max [expr {$own_limit + 0.3}]] {
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    set end [get_property $path_end endpoint]
    if {![own_pin $start] || ![own_pin $end]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$own_all eq {} || $slack < [lindex $own_all 0]} {
      set own_all [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  if {$own_all eq {}} {
    puts $report [format "top's own hold: no path within %.3f ns of the limit of %.3f ns" 0.3 $own_limit]
  } else {
    puts $report [format "top's own hold: worst %+.3f ns from %s to %s; limit %.3f ns, %d paths below it" {*}$own_all $own_limit $own_count]
  }
  foreach key [lsort [dict keys $own_paths]] {
    puts $report [format "  below the limit: %+.3f ns %s" [dict get $own_paths $key] $key]
  }
  if {$own_count > 0} {
    lappend failures [format "top's own hold: %d paths below %.3f ns, worst %+.3f ns" $own_count $own_limit $own_worst]
  }
}
close $report

# GRAY BUSES ACROSS THE LEVELS
set reports [list $::env(REPORT)]
if {$mode eq "func" && [info exists ::env(GRAY_REPORT)]} {
  source scripts/gray_bus.tcl
  lappend reports $::env(GRAY_REPORT)
}

foreach file $reports {
  set report [open $file]
  puts -nonewline [read $report]
  close $report
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {$failures ne {}} {
  exit 1
}
