source flow/handoff_design.tcl

# SLACK
# Worst setup and hold at each corner over the design, by path group, and from
# every input and to every output, so that a changed budget shows even where it
# is not the worst path.
proc worst {corner side args} {
  set slack {}
  foreach path_end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [get_property $path_end slack]
    if {$slack eq {} || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq {}} {
    return none
  }
  return [format %.4f $slack]
}

# The worst hold slack of a path that starts and ends at a register or SRAM
# of the top itself, neither at a port nor at a partition's pin. The worst
# path to an endpoint may come from elsewhere, so several are taken to each.
proc own_pin {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return 0
  }
  return [expr {![string match {u_part[0-3]/*} $name]}]
}
proc own_hold {corner} {
  set slack {}
  foreach path_end [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 0.5] {
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    if {![own_pin $start] || ![own_pin [get_property $path_end endpoint]]} {
      continue
    }
    set value [get_property $path_end slack]
    if {$slack eq {} || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq {}} {
    return none
  }
  return [format %.4f $slack]
}

set result [open $::env(RESULT) w]
foreach corner $corners {
  puts $result "$corner hold own [own_hold $corner]"
  foreach {side name} {max setup min hold} {
    puts $result "$corner $name worst [worst $corner $side]"
    foreach group [lsort [sta::path_group_names]] {
      puts $result "$corner $name group:$group [worst $corner $side -path_group [list $group]]"
    }
    foreach port [all_inputs] {
      puts $result "$corner $name from:[get_full_name $port] [worst $corner $side -from $port]"
    }
    foreach port [all_outputs] {
      puts $result "$corner $name to:[get_full_name $port] [worst $corner $side -to $port]"
    }
  }
}
close $result
