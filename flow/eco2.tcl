# ECO 2: SPARE GROUPS ON A ROUTED LEVEL
# Reads the level's routed database, places the spare groups that SPARES
# asks for in free row space with every start cell locked, ties their inputs
# to the group's own tie cells, fills the gaps again, routes the tie nets on
# Metal1 and Metal2 only and writes the routed database into STAGE_DIR.
source flow/setup.tcl
foreach name {START_DIR SPARES} {
  if {![info exists ::env($name)]} {
    error "eco2: $name is not set"
  }
}
set start_dir $::env(START_DIR)
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir
set log [open $stage_dir/eco2.report.txt w]

# GROUP
# Two rows of about 30 um: the flop, the delay cells and the low tie in the
# first, the gates, the diode and the high tie in the second.
set group_rows {
  {sdfrbpq_1 dlygate4sd3_1 dlygate4sd1_1 dlygate4sd1_1 tielo}
  {inv_1 inv_1 inv_4 nand2_1 nand2_1 nor2_1 nor2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 antennanp tiehi}
}
set db [ord::get_db]
proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[$::db findMaster sg13g2_$cell] getWidth]
  }
  return $width
}

# SETTINGS OF THE LEVEL
# spare_units: name, instance patterns and the groups that must lie within
# spare_reach um of one of its cells. spare_grid or spare_targets gives the
# groups' places.
set spare_reach 100.0
set spare_avoid {}
set spare_moves {}
source $::env(SPARES)

proc unit_cells {patterns} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc unit_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set cells [unit_cells $patterns]
  if {$cells eq {}} {
    error "eco2: no cell matches $patterns"
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $cells])}] [expr {round($sum_y / [llength $cells])}]]
}

# TARGETS
# A partition's targets lie on an even grid over the core; for each named unit
# the nearest grid point is moved onto the unit's centre. A top lists its
# targets by unit.
set core [$block getCoreArea]
set targets {}
if {[info exists spare_grid]} {
  lassign $spare_grid columns rows
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list grid \
        [expr {round([$core xMin] + ($column + 0.5) * $step_x)}] \
        [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]]
    }
  }
  foreach {unit patterns count} $spare_units {
    lassign [unit_centre $patterns] ux uy
    set best {}
    set best_distance {}
    set index 0
    foreach target $targets {
      lassign $target label x y
      set distance [expr {hypot($x - $ux, $y - $uy)}]
      if {$label eq "grid" && ($best_distance eq {} || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set targets [lreplace $targets $best $best [list $unit $ux $uy]]
  }
  # Grid points that the level's settings move, by index (row by row from the
  # south-west corner) to a point in um; units have taken theirs by then.
  foreach {index point} $spare_moves {
    if {[lindex $targets $index 0] ne "grid"} {
      error "eco2: grid point $index is not free to move"
    }
    lassign $point x y
    set targets [lreplace $targets $index $index [list grid [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]]
  }
} else {
  foreach {unit patterns offsets} $spare_targets {
    if {$patterns eq {}} {
      lassign {0 0} ux uy
    } else {
      lassign [unit_centre $patterns] ux uy
    }
    foreach offset $offsets {
      lassign $offset dx dy
      lappend targets [list $unit [expr {$ux + round($dx * $dbu)}] [expr {$uy + round($dy * $dbu)}]]
    }
  }
}
puts $log "[llength $targets] groups asked for"

# FREE ROW SPACE
# Runs of abutting fillers outside the fences; the rows are cut at the SRAM
# halos, so no run reaches into one.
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

# Fillers under other nets' Metal1 wiring are not free: a spare's pins there
# would meet a wire that the held routing of the ties cannot move.
set covered [dict create]
if {[info exists ::env(COVERED_FILLERS)]} {
  set covered_file [open $::env(COVERED_FILLERS)]
  foreach name [read $covered_file] {
    dict set covered $name 1
  }
  close $covered_file
}

# Row y -> list of runs {x0 x1 {{x0 x1 name orient} ...}}, sorted by x
set row_runs [dict create]
set row_height 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {[in_fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]] || [dict exists $covered [$inst getName]]} {
    continue
  }
  dict lappend row_fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
}
dict for {y fillers} $row_fillers {
  set runs {}
  set run {}
  foreach filler [lsort -integer -index 0 $fillers] {
    if {$run ne {} && [lindex $filler 0] == [lindex $run end 1]} {
      lappend run $filler
      continue
    }
    if {$run ne {}} {
      lappend runs [list [lindex $run 0 0] [lindex $run end 1] $run]
    }
    set run [list $filler]
  }
  if {$run ne {}} {
    lappend runs [list [lindex $run 0 0] [lindex $run end 1] $run]
  }
  dict set row_runs $y $runs
}

# The window of a run nearest x, or {} if the run is too short.
proc window_in {run x width} {
  lassign $run x0 x1
  if {$x1 - $x0 < $width} {
    return {}
  }
  return [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
}

# Boxes that the level's settings keep free of groups, in um
proc avoided {x0 y0 x1 y1} {
  foreach box $::spare_avoid {
    lassign $box ax0 ay0 ax1 ay1
    if {$x1 > $ax0 * $::dbu && $x0 < $ax1 * $::dbu && $y1 > $ay0 * $::dbu && $y0 < $ay1 * $::dbu} {
      return 1
    }
  }
  return 0
}

# Both rows of a group: the pair of adjacent rows and the windows in them
# whose centre lies nearest the target.
proc find_place {tx ty widths} {
  global row_runs row_height
  lassign $widths width_a width_b
  set best {}
  set best_distance {}
  dict for {y runs} $row_runs {
    if {abs($y - $ty) > 400000} {
      continue
    }
    foreach y_b [list [expr {$y + $row_height}] [expr {$y - $row_height}]] {
      if {![dict exists $row_runs $y_b]} {
        continue
      }
      set runs_b [dict get $row_runs $y_b]
      set index_a 0
      foreach run_a $runs {
        set start_a [window_in $run_a $tx $width_a]
        if {$start_a ne {} && abs($start_a - $tx) < 400000} {
          set index_b 0
          foreach run_b $runs_b {
            set start_b [window_in $run_b $start_a $width_b]
            if {$start_b ne {} && abs($start_b - $start_a) <= 20000
                && ![avoided $start_a [expr {min($y, $y_b)}] [expr {max($start_a + $width_a, $start_b + $width_b)}] [expr {max($y, $y_b) + $row_height}]]} {
              set cx [expr {(min($start_a, $start_b) + max($start_a + $width_a, $start_b + $width_b)) / 2}]
              set cy [expr {min($y, $y_b) + $row_height}]
              set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
              if {$best_distance eq {} || $distance < $best_distance} {
                set best [list $y $index_a $start_a $y_b $index_b $start_b]
                set best_distance $distance
              }
            }
            incr index_b
          }
        }
        incr index_a
      }
    }
  }
  return $best
}

# Takes the fillers out of a window and returns the window's start and the
# row's orientation; what is left of the run stays free.
proc take_window {y index start width} {
  global row_runs block removed_fill
  set runs [dict get $row_runs $y]
  lassign [lindex $runs $index] x0 x1 fillers
  set left {}
  set right {}
  set first {}
  set orient {}
  foreach filler $fillers {
    lassign $filler fx0 fx1 name filler_orient
    if {$fx1 <= $start} {
      lappend left $filler
    } elseif {$fx0 >= $start + $width} {
      lappend right $filler
    } else {
      if {$first eq {}} {
        set first $fx0
      }
      set orient $filler_orient
      lappend removed_fill $name
      odb::dbInst_destroy [$block findInst $name]
    }
  }
  set replacement {}
  if {$left ne {}} {
    lappend replacement [list [lindex $left 0 0] [lindex $left end 1] $left]
  }
  if {$right ne {}} {
    lappend replacement [list [lindex $right 0 0] [lindex $right end 1] $right]
  }
  dict set row_runs $y [lreplace $runs $index $index {*}$replacement]
  return [list $first $orient]
}

# Loops that the start's routing already holds are counted, so that the
# ECO is judged on the faults it adds.
set start_wiring_faults [check_wiring]
global_route -start_incremental

# PLACEMENT
# Every start cell is locked before the first spare goes in, and no placer
# runs: each spare abuts the last on the sites that the fillers left.
set start_status [dict create]
set start_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    lappend start_diodes [$inst getName]
  }
  if {[$inst isPlaced]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

set removed_fill {}
set widths [list [row_width [lindex $group_rows 0]] [row_width [lindex $group_rows 1]]]
set group 0
set spare_cells {}
set tie_nets {}
foreach target $targets {
  lassign $target unit tx ty
  set place [find_place $tx $ty $widths]
  if {$place eq {}} {
    error "eco2: no room for a group near [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]"
  }
  lassign $place y_a index_a start_a y_b index_b start_b
  # The second row's run index is taken before the first changes its row.
  set row_b [take_window $y_b $index_b $start_b [lindex $widths 1]]
  set row_a [take_window $y_a $index_a $start_a [lindex $widths 0]]
  set prefix [format spare_%02d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  lappend tie_nets ${prefix}_low ${prefix}_high
  set number 0
  foreach cells $group_rows row [list $row_a $row_b] y [list $y_a $y_b] {
    lassign $row x orient
    foreach cell $cells {
      set master [$db findMaster sg13g2_$cell]
      set inst [odb::dbInst_create $block $master [format %s_%02d_%s $prefix $number $cell]]
      incr number
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend spare_cells $inst
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$cell eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        } elseif {$cell eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $high
        } elseif {[$mterm getIoType] eq "INPUT"} {
          # The flop's clock and reset are tied low too, so it is no clock
          # sink and holds 0 until an ECO connects it.
          $iterm connect $low
        }
      }
    }
  }
  set cx [expr {($start_a + $start_b + [lindex $widths 0]) / 2.0 / $dbu}]
  puts $log [format "%s for %s: rows at %.2f and %.2f um, x from %.2f and %.2f um, %.1f um from its target" \
    $prefix $unit [expr {double($y_a) / $dbu}] [expr {double($y_b) / $dbu}] \
    [expr {double($start_a) / $dbu}] [expr {double($start_b) / $dbu}] \
    [expr {(abs($start_a + [lindex $widths 0] / 2 - $tx) + abs(min($y_a, $y_b) + $row_height - $ty)) / double($dbu)}]]
  incr group
}

# FILL AND CHECKS
filler_placement -prefix ECO2_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set refill 0
foreach inst [$block getInsts] {
  if {[string match ECO2_FILL_* [$inst getName]]} {
    incr refill
  }
}
dict for {name value} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $value
  }
}
puts $log "$group groups, [llength $spare_cells] cells; [llength $removed_fill] fillers removed, $refill placed again"

# TIE NETS
# On Metal1 and Metal2 alone, so that a later metal change never has to cut
# above Metal2. The router may move other wires to make way.
set_net_routing -layers Metal1-Metal2 [get_nets $tie_nets]
global_route -end_incremental
detailed_route -output_drc $stage_dir/6_route.drc.txt
set drc_file [open $stage_dir/6_route.drc.txt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $stage_dir/6_route.antenna.txt]
set wiring_faults [check_wiring -verbose]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![string match spare_* [$inst getName]]
      && [$inst getName] ni $start_diodes} {
    incr diodes
  }
}
puts $log "router violations $drc_count, antenna violations $antenna_violations, wiring faults $wiring_faults ($start_wiring_faults at the start), diodes added $diodes"
close $log

set report [open $stage_dir/6_route.report.txt w]
puts $report "spare groups $group"
puts $report "spare cells [llength $spare_cells]"
puts $report "router violations $drc_count"
puts $report "antenna violations $antenna_violations"
puts $report "wiring faults $wiring_faults, $start_wiring_faults at the start"
puts $report "diodes added $diodes"
close $report

# Spares and their tie nets are dont_touch, so that no later repair takes them.
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
write_db $stage_dir/6_route.odb
write_def $stage_dir/6_route.def
if {$drc_count > 0 || $antenna_violations > 0 || $wiring_faults > $start_wiring_faults || $diodes > 0} {
  error "eco2: $drc_count router, $antenna_violations antenna, $wiring_faults wiring faults and $diodes diodes, see $stage_dir"
}
