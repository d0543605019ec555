source flow/setup.tcl
set stage $::env(REPORT_STAGE)
read_db $stage_dir/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
source flow/layout.tcl
source flow/$level.tcl
if {$stage eq "final"} {
  read_spef $stage_dir/final.spef
} else {
  estimate_parasitics -placement
}

# PATH LISTS
# One line a path: slack, logic depth, buffers among them, start and end.
set report [open $::env(REPORT) w]

proc path_lines {title paths} {
  global report
  puts $report "\n$title"
  if {[llength $paths] == 0} {
    puts $report "  no path"
    return
  }
  foreach path $paths {
    set cells 0
    set buffers 0
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_ports -quiet [get_full_name $pin]] ne "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set master [get_property [$pin instance] ref_name]
      if {[string match RM_* $master]} {
        continue
      }
      incr cells
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        incr buffers
      }
    }
    puts $report [format "  %7.3f  %2d cells %2d buffers  %s -> %s" [get_property $path slack] $cells $buffers \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

puts $report "level $level, stage $stage, corner $corner, core_clk period [get_property [get_clocks core_clk] period] ns"

if {$level eq "trk_part"} {
  # PARTITION
  path_lines "worst setup paths, one an endpoint" \
    [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1]

  set history u_loop_update.u_smoother.u_history.u_macro
  set logic_paths {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {![string match $history/* $start] && [llength $logic_paths] < 5} {
      lappend logic_paths $path
    }
  }
  path_lines "worst setup paths not from the history SRAM" $logic_paths
  path_lines "history SRAM read" \
    [find_timing_paths -from [get_cells $history] -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  report_checks -from [get_cells $history] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $stage_dir/$stage.history.txt
  with_output_to_variable arrival {report_arrival -digits 3 [get_pins $history/A_CLK]}
  puts $report "\nhistory SRAM clock pin $history/A_CLK\n$arrival"
  set read_path [lindex [find_timing_paths -from [get_cells $history] -path_delay max -sort_by_slack -group_path_count 1] 0]
  foreach pin [get_pins -of_objects [[get_property $read_path endpoint] instance]] {
    if {[get_property $pin is_clock]} {
      with_output_to_variable arrival {report_arrival -digits 3 $pin}
      puts $report "read register clock pin [get_full_name $pin]\n$arrival"
    }
  }

  path_lines "east inputs" \
    [find_timing_paths -from [all_inputs] -to [get_clocks core_clk] -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  path_lines "east outputs" \
    [find_timing_paths -from [get_clocks core_clk] -to [all_outputs] -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
} else {
  # TOP
  path_lines "worst setup paths, one an endpoint" \
    [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1]

  foreach group {meas_ready aid_valid aid_data[*]} {
    path_lines "east input $group" \
      [find_timing_paths -from [get_ports $group] -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  }
  report_checks -from [get_ports {aid_valid aid_data[*] meas_ready}] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $stage_dir/$stage.east.txt
  foreach group {meas_valid meas_data[*] aid_ready} {
    path_lines "east output $group" \
      [find_timing_paths -to [get_ports $group] -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1]
  }

  path_lines "deskew" \
    [find_timing_paths -to [get_cells u_deskew_ctrl.*] -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  report_checks -to [get_cells u_deskew_ctrl.*] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $stage_dir/$stage.deskew.txt

  path_lines "axi_clk to core_clk" \
    [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks core_clk] -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  path_lines "core_clk to axi_clk" \
    [find_timing_paths -from [get_clocks core_clk] -to [get_clocks axi_clk] -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
}
close $report

set report [open $::env(REPORT)]
puts [read $report]
close $report
