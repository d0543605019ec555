# ECO 1: HOLD REPAIR ON THE ROUTED TOP OF RELEASE 1.0
# Reads the routed top with its extracted wires and the clock pin window, puts
# delay cells in front of the capturing pins of the top's own hold paths that
# keep less than HOLD_TARGET at the fast corner, places them with every other
# cell locked, refills around them, reroutes only the nets whose pins changed,
# repairs antennas and writes the routed database into STAGE_DIR.
source flow/setup.tcl
foreach name {START_DIR WINDOW_SDC HOLD_TARGET SETUP_KEEP} {
  if {![info exists ::env($name)]} {
    error "eco1: $name is not set"
  }
}
set start_dir $::env(START_DIR)
set hold_target $::env(HOLD_TARGET)
set setup_keep $::env(SETUP_KEEP)
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc $::env(WINDOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers
# The start's own extraction, as the flat timing reads it.
foreach timing_corner $corners {
  read_spef -corner $timing_corner $start_dir/final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir
set log [open $stage_dir/eco1.report.txt w]

# OWN HOLD PATHS
# A path of the top's own logic starts and ends at a register or SRAM of the
# top, neither at a port nor inside a partition. The worst path to an
# endpoint may come from elsewhere, so several are taken to each.
proc own_pin {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return 0
  }
  return [expr {![string match {u_part[0-3]/*} $name]}]
}

# Endpoint pin name -> {worst slack, its startpoint}
proc own_hold_ends {corner limit} {
  set ends [dict create]
  foreach path_end [find_timing_paths -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $limit] {
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    set end [get_property $path_end endpoint]
    if {![own_pin $start] || ![own_pin $end]} {
      continue
    }
    set name [get_full_name $end]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
      dict set ends $name [list $slack [get_full_name $start]]
    }
  }
  return $ends
}

proc worst_slack {pin corner side} {
  set worst {}
  foreach path_end [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [get_property $path_end slack]
  }
  return $worst
}

# DELAY CELLS
# Delay of each cell at the fast and slow corners, from the kit's Liberty at
# 0.1 ns of input slew and a 0.02 pF load, rising edge; the smallest cell that
# covers what is missing and 0.05 ns more is taken, since the new net has no
# parasitics until it is routed and extracted (a first trial lost 0.034 ns
# there at the FIFO's write data), if setup at the slow corner keeps
# SETUP_KEEP after it.
set delay_cover 0.05
set delay_cells {
  sg13g2_dlygate4sd1_1 0.12 0.33
  sg13g2_dlygate4sd2_1 0.16 0.41
  sg13g2_dlygate4sd3_1 0.29 0.66
}
unset_dont_use {sg13g2_dlygate4sd*}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0] == 0} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $xy 1 2]
}

# ROOM FOR A NEW CELL
# A new cell goes to the free row space nearest its capturing pin: of the runs
# of abutting fillers outside the fences that hold other cells out, the
# nearest that is wide enough takes it, and the fillers under it are taken
# out. The gaps are filled again after placement.
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_fence {x0 y0 x1 y1} {
  foreach box $::fence_boxes {
    lassign $box fx0 fy0 fx1 fy1
    if {$x1 > $fx0 && $x0 < $fx1 && $y1 > $fy0 && $y0 < $fy1} {
      return 1
    }
  }
  return 0
}
# Runs of abutting fillers: a list of {x0 x1 y0 y1 {{x0 x1 name} ...}}.
proc filler_runs {} {
  global block
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[in_fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set runs {}
  dict for {row fillers} $rows {
    lassign $row y0 y1
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {$run ne {} && [lindex $filler 0] == [lindex $run end 1]} {
        lappend run $filler
        continue
      }
      if {$run ne {}} {
        lappend runs [list [lindex $run 0 0] [lindex $run end 1] $y0 $y1 $run]
      }
      set run [list $filler]
    }
    if {$run ne {}} {
      lappend runs [list [lindex $run 0 0] [lindex $run end 1] $y0 $y1 $run]
    }
  }
  return $runs
}
set runs [filler_runs]

# Takes the fillers out of a window of the given width, in the nearest run
# that holds one, and returns the window's lower left corner.
proc make_room {x y width} {
  global block runs removed_fill
  set best {}
  set best_distance {}
  set index 0
  foreach run $runs {
    lassign $run x0 x1 y0 y1
    if {$x1 - $x0 >= $width} {
      # The window's start nearest the pin, inside the run.
      set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set distance [expr {abs($start + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $index $start]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "eco1: no free row space of [expr {$width}] units left"
  }
  lassign $best index start
  lassign [lindex $runs $index] x0 x1 y0 y1 fillers
  # The window grows to whole fillers; those left on either side form new runs.
  set left {}
  set right {}
  set first {}
  set last {}
  foreach filler $fillers {
    lassign $filler fx0 fx1 name
    if {$fx1 <= $start} {
      lappend left $filler
    } elseif {$fx0 >= $start + $width} {
      lappend right $filler
    } else {
      if {$first eq {}} {
        set first $fx0
      }
      set last $fx1
      lappend removed_fill $name
      odb::dbInst_destroy [$block findInst $name]
    }
  }
  set replacement {}
  if {$left ne {}} {
    lappend replacement [list [lindex $left 0 0] [lindex $left end 1] $y0 $y1 $left]
  }
  if {$right ne {}} {
    lappend replacement [list [lindex $right 0 0] [lindex $right end 1] $y0 $y1 $right]
  }
  set runs [lreplace $runs $index $index {*}$replacement]
  return [list $first $y0]
}

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set removed_fill {}
set touched_nets {}
set added {}
set skipped {}
set round 0
set max_rounds 3
puts $log "ECO 1 on $start_dir/final.odb: hold target [format %.3f $hold_target] ns at the fast corner, setup kept [format %.3f $setup_keep] ns at the slow corner"
while {$round < $max_rounds} {
  incr round
  if {$round > 1} {
    # New cells and their nets are estimated from their places; the rest keeps
    # its extracted wires.
    estimate_parasitics -placement
  }
  set ends [own_hold_ends fast $hold_target]
  puts $log "round $round: [dict size $ends] endpoints below the target"
  if {[dict size $ends] == 0} {
    break
  }
  set placed_this_round 0
  foreach end [lsort [dict keys $ends]] {
    lassign [dict get $ends $end] slack start
    set missing [expr {$hold_target - $slack}]
    set setup [worst_slack $end slow max]
    set choice {}
    foreach {cell fast_delay slow_delay} $delay_cells {
      if {$setup ne {} && $setup - $slow_delay < $setup_keep} {
        break
      }
      set choice $cell
      if {$fast_delay >= $missing + $delay_cover} {
        break
      }
    }
    if {$choice eq {}} {
      lappend skipped $end
      puts $log [format "  skipped %s: hold %+.3f, setup at slow %s leaves no room" $end $slack $setup]
      continue
    }
    set width [[[ord::get_db] findMaster $choice] getWidth]
    lassign [make_room {*}[pin_location $end] $width] x y
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    set old_net [$iterm getNet]
    set cell [insert_buffer -buffer_cell $choice -load_pins [get_pins $end] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco1_hold -net_name eco1_hold]
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set new_net [[$iterm getNet] getName]
    lappend touched_nets [$old_net getName] $new_net
    lappend added $name
    incr placed_this_round
    puts $log [format "  %s %s before %s: hold %+.3f from %s, setup at slow %s" $name $choice $end $slack $start [expr {$setup eq {} ? "none" : [format %+.3f $setup]}]]
  }
  if {$placed_this_round == 0} {
    break
  }

  # PLACEMENT
  # Every cell but the new ones is locked, so that only they move.
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $added $name] >= 0} {
      continue
    }
    if {[$inst isPlaced]} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
}
# Distance of each new cell from the pins that it drives, after placement.
set farthest 0.0
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] ix iy
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set xy [$load getAvgXY]
      set distance [expr {(abs([lindex $xy 1] - $ix) + abs([lindex $xy 2] - $iy)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      puts $log [format "  placed %s at (%.2f, %.2f), %.1f um from %s/%s" $name [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] $distance [[$load getInst] getName] [[$load getMTerm] getName]]
    }
  }
}
puts $log [format "farthest new cell from its load: %.1f um" $farthest]
set left [own_hold_ends fast $hold_target]
puts $log "after $round rounds: [llength $added] cells added, [dict size $left] endpoints still below the target at the placement estimate"
dict for {end value} $left {
  puts $log [format "  left: %s %+.3f from %s" $end {*}$value]
}

# FILL AND ROUTE
filler_placement -prefix ECO1_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set refill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr refill
  }
}
# Only the nets whose pins changed lose their wires.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts $log "[llength $removed_fill] fillers removed, $refill placed again; [llength $touched_nets] nets rerouted: [join $touched_nets {, }]"

detailed_route -output_drc $stage_dir/6_route.drc.txt

# ANTENNAS
# Each round reroutes what the repair changed, at most three times.
set antenna_violations [check_antennas -report_file $stage_dir/6_route.antenna.txt]
set antenna_rounds 0
while {$antenna_violations > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas sg13g2_antennanp -ratio_margin 30
  global_connect
  detailed_route -output_drc $stage_dir/6_route.drc.txt
  set antenna_violations [check_antennas -report_file $stage_dir/6_route.antenna.txt]
}

set drc_file [open $stage_dir/6_route.drc.txt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts $log "router violations $drc_count, antenna violations $antenna_violations after $antenna_rounds repair rounds"
if {$skipped ne {}} {
  puts $log "skipped for setup: [join $skipped {, }]"
}
close $log

set report [open $stage_dir/6_route.report.txt w]
puts $report "router violations $drc_count"
puts $report "antenna violations $antenna_violations"
puts $report "cells added [llength $added]"
puts $report "nets rerouted [llength $touched_nets]"
close $report

write_db $stage_dir/6_route.odb
write_def $stage_dir/6_route.def
