# INPUTS
foreach name {LEVEL MODE CORNER MACROS PART_NETLIST PART_SPEF PART_SDC REPORT} {
  if {![info exists ::env($name)]} {
    error "worst paths: $name is not set"
  }
}
# A failed session must leave no report of an earlier run behind.
file delete -force $::env(REPORT) [file rootname $::env(REPORT)].paths.txt
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set inputs {PART_NETLIST PART_SPEF PART_SDC}
if {$level eq "trk_top"} {
  lappend inputs TOP_NETLIST TOP_SPEF TOP_SDC
} elseif {$level ne "trk_part"} {
  error "worst paths: LEVEL is $level, expected trk_part or trk_top"
}
foreach name $inputs {
  if {![info exists ::env($name)]} {
    error "worst paths: $name is not set"
  }
  if {![file isfile $::env($name)]} {
    error "worst paths: missing input $::env($name)"
  }
}
set path_count 5
if {[info exists ::env(PATHS)]} {
  set path_count $::env(PATHS)
}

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

# DESIGN
read_verilog $::env(PART_NETLIST)
if {$level eq "trk_part"} {
  link_design trk_part
  read_spef $::env(PART_SPEF)
  set partitions {}
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design trk_top
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == trk_part" *] {get_full_name $cell}]]
  if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
    error "worst paths: expected partitions u_part0 to u_part3, found [join $partitions {, }]"
  }
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
  }
}

# Unused SRAM outputs drive nothing and have no wire; any other driver
# without parasitics stops the run.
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
  error "worst paths: [llength $bare] drivers without parasitics, such as [join [lrange $bare 0 4] {, }]"
}

# CONSTRAINTS
set ::clock_tree_built 1
if {$level eq "trk_part"} {
  read_sdc $::env(PART_SDC)
} else {
  read_sdc $::env(TOP_SDC)
  # Constraints read after the top's own, such as the clock pin window.
  if {[info exists ::env(WINDOW_SDC)]} {
    foreach sdc $::env(WINDOW_SDC) {
      read_sdc $sdc
    }
  }
}
set_propagated_clock [all_clocks]

# The top leaves the crossings inside each partition to the partition's own
# constraints, so its register exceptions are applied under every instance
# name with that partition's lane clock.
set promoted 0
if {$level eq "trk_top"} {
  set file [open $::env(PART_SDC)]
  set partition_constraints [read $file]
  close $file
  foreach line [split $partition_constraints "\n"] {
    if {![regexp {^set_(max_delay|false_path)\M.*\[get_cells \{([^\}]+)\}\]} $line -> - pattern]} {
      continue
    }
    foreach partition $partitions {
      set lane_clock lane_clk[string index $partition end]
      if {[get_cells -quiet $partition/$pattern] eq ""} {
        error "worst paths: $partition/$pattern matches no register"
      }
      eval [string map [list "get_cells \{" "get_cells \{$partition/" {get_clocks lane_clk]} "get_clocks $lane_clock\]"] $line]
      incr promoted
    }
  }
  if {$promoted == 0} {
    error "worst paths: no register exceptions in $::env(PART_SDC)"
  }
}

# PATH RECORDS
proc check_of {path_end side} {
  if {[$path_end is_path_delay]} {
    return [dict get {max max_delay min min_delay} $side]
  }
  if {[$path_end is_output_delay]} {
    return output
  }
  return [$path_end check_role]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc cell_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

# Logic depth counts the cells whose output lies on the data path after the
# startpoint, and buffers the buffers, inverters and delay cells among them.
# The launching clock pin is only named here, because a pin's arrival, once
# asked for, frees the path ends of the last search.
proc path_record {path_end side} {
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set depth 0
  set buffers 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne "" || [get_property $pin direction] ne "output"} {
      continue
    }
    incr depth
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [$pin instance] ref_name]]} {
      incr buffers
    }
  }
  set clock_pin -
  if {[cell_of $start_pin] ne "port"} {
    set clock_pins [get_pins -quiet -of_objects [$start_pin instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] > 0} {
      set clock_pin [lindex $clock_pins 0]
    }
  }
  set endpoint [get_property $path_end endpoint]
  return [list \
    slack [get_property $path_end slack] \
    check [check_of $path_end $side] \
    launch_clock [clock_name [get_property $path_end startpoint_clock]] \
    capture_clock [clock_name [get_property $path_end endpoint_clock]] \
    depth $depth \
    buffers $buffers \
    start_arrival [get_property [lindex $points 0] arrival] \
    clock_pin $clock_pin \
    startpoint [get_full_name $start_pin] \
    start_cell [cell_of $start_pin] \
    endpoint [get_full_name $endpoint] \
    end_cell [cell_of $endpoint]]
}

# The same path in several partitions, or in their column stages, counts
# once, under its worst copy.
proc fold_key {name} {
  regsub {^u_part[0-3]/} $name {u_part*/} name
  regsub {^u_column[0-3]\.} $name {u_column*.} name
  return $name
}

# A path whose startpoint and endpoint lie inside the same partition.
proc inside_partition {startpoint endpoint} {
  expr {[regexp {^(u_part[0-3])/} $startpoint -> start] && [regexp {^(u_part[0-3])/} $endpoint -> end] && $start eq $end}
}

# WORST PATHS
# At the top a second list leaves out the paths inside a partition, which the
# partition's own list holds. Its search takes every endpoint, because
# thousands of partition registers come before the top's own.
set report [open $::env(REPORT) w]
set detail [open [file rootname $::env(REPORT)].paths.txt w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "partition_exceptions $promoted"
foreach name $inputs {
  set file $::env($name)
  puts $report [join [list input $name $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] [file size $file]] "\t"]
}
puts $report [join {path list side rank slack check launch_clock capture_clock depth buffers launch_delay copies startpoint start_cell endpoint end_cell} "\t"]
set lists {all}
set search_count [expr {20 * $path_count}]
if {$level eq "trk_top"} {
  lappend lists own
  set search_count 1000000
}
set failures {}
foreach side {max min} {
  set side_name [dict get {max setup min hold} $side]
  set path_ends [find_timing_paths -path_delay $side -group_path_count $search_count -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path_end $path_ends {list [get_property $path_end slack] $path_end}]]
  set records {}
  foreach list $lists {
    set kept {}
    set copies {}
    foreach entry $ranked {
      set path_end [lindex $entry 1]
      set startpoint [get_full_name [get_property $path_end startpoint]]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {$list eq "own" && [inside_partition $startpoint $endpoint]} {
        continue
      }
      set key "[fold_key $startpoint] [fold_key $endpoint]"
      if {![dict exists $copies $key]} {
        if {[dict size $kept] == $path_count} {
          continue
        }
        dict set kept $key $path_end
      }
      dict incr copies $key
    }
    if {[dict size $kept] < $path_count} {
      lappend failures "$list $side_name: [dict size $kept] paths found, expected $path_count"
    }
    set rank 0
    dict for {key path_end} $kept {
      set record [path_record $path_end $side]
      dict set record list $list
      dict set record rank [incr rank]
      dict set record copies [dict get $copies $key]
      with_output_to_variable text [list sta::report_path_end $path_end]
      dict set record text $text
      lappend records $record
    }
  }

  # Clock to output of the launching register or SRAM, or the input delay at a port.
  foreach record $records {
    dict with record {
      set launch_delay $start_arrival
      if {$clock_pin ne "-"} {
        set property [dict get {max arrival_max_rise min arrival_min_rise} $side]
        set launch_delay [expr {$start_arrival - [get_property $clock_pin $property]}]
      }
      puts $report [join [list path $list $side_name $rank [format %.3f $slack] $check $launch_clock $capture_clock \
        $depth $buffers [format %.3f $launch_delay] $copies $startpoint $start_cell $endpoint $end_cell] "\t"]
      puts $detail "$list $side_name $rank, $copies copies"
      puts $detail $text
    }
  }
}
# PORT GROUPS AND CLOCK PAIRS
# Worst setup and hold slack of each group of top ports, and between the two
# balanced clocks; a dash where no path is timed.
if {$level eq "trk_top"} {
  set groups [list \
    lane_inputs [list -from [get_ports lane_data*]] \
    east_inputs [list -from [get_ports {aid_valid aid_data[*] meas_ready}]] \
    east_outputs [list -to [get_ports {aid_ready meas_valid meas_data[*]}]] \
    axi_inputs [list -from [get_ports -filter "direction == input" s_axi_*]] \
    axi_outputs [list -to [get_ports -filter "direction == output" s_axi_*]] \
    scan_inputs [list -from [get_ports scan_in*]] \
    scan_outputs [list -to [get_ports scan_out*]] \
    core_to_axi [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
    axi_to_core [list -from [get_clocks axi_clk] -to [get_clocks core_clk]]]
  foreach {name options} $groups {
    set row [list budget $name]
    foreach side {max min} {
      set worst -
      foreach path_end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "-"} {
        set worst [format %.3f $worst]
      }
      lappend row $worst
    }
    puts $report [join $row "\t"]
  }
}
puts $report "end"
close $report
close $detail

set file [open $::env(REPORT)]
puts -nonewline [read $file]
close $file
foreach failure $failures {
  puts "FAIL $failure"
}
if {$failures ne {}} {
  exit 1
}
