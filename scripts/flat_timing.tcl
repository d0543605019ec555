source scripts/flat_design.tcl
if {![info exists ::env(REPORT)]} {
  error "flat timing: REPORT is not set"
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
