# Worst setup and hold path through each net of a metal change, on the
# routed top with its extracted wires, in one mode, at the slow and fast
# corners with the clock pin window.
source flow/setup.tcl
foreach name {MODE_SDC NETS REPORT} {
  if {![info exists ::env($name)]} {
    error "new_paths: $name is not set"
  }
}
read_db $stage_dir/final.odb
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/layout.tcl
foreach timing_corner $corners {
  read_spef -corner $timing_corner $stage_dir/final.spef
}

set net_file [open $::env(NETS)]
set nets [read $net_file]
close $net_file
set report [open $::env(REPORT) w]
set worst_setup {}
set worst_hold {}
foreach net_name $nets {
  # The spare groups' tie nets carry no path.
  if {[regexp {^spare_[0-9]+_(low|high)$} $net_name]} {
    continue
  }
  foreach {corner side} {slow max fast min} {
    set found 0
    foreach path_end [find_timing_paths -through [get_nets $net_name] -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set found 1
      set slack [get_property $path_end slack]
      set start_pin [get_property [lindex [get_property $path_end points] 0] pin]
      set end_pin [get_property $path_end endpoint]
      set launch [get_full_name [get_property $path_end startpoint_clock]]
      set capture [get_full_name [get_property $path_end endpoint_clock]]
      puts $report [format "%-28s %-5s %s %+.3f ns  %s -> %s  (%s to %s)" $net_name $corner \
        [expr {$side eq "max" ? "setup" : "hold "}] $slack [get_full_name $start_pin] [get_full_name $end_pin] $launch $capture]
      if {$side eq "max" && ($worst_setup eq {} || $slack < $worst_setup)} {
        set worst_setup $slack
      }
      if {$side eq "min" && ($worst_hold eq {} || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    }
    if {!$found} {
      puts $report [format "%-28s %-5s %s none" $net_name $corner [expr {$side eq "max" ? "setup" : "hold "}]]
    }
  }
}
puts $report [format "worst setup %+.3f ns at the slow corner, worst hold %+.3f ns at the fast corner" $worst_setup $worst_hold]
close $report
if {$worst_setup < 0 || $worst_hold < 0.1} {
  error "new_paths: a new path misses setup or the 0.1 ns hold target"
}
