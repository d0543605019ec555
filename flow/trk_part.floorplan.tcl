# OUTLINE
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each flop will become its scan twin, so the outline allows for the larger cell.
set flop_master [$db findMaster sg13g2_dfrbpq_1]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set site [$flop_master getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set scan_growth [expr {(double([$scan_master getWidth]) - [$flop_master getWidth]) * [$flop_master getHeight] / ($dbu * $dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$master eq $flop_master} {
    set cell_area [expr {$cell_area + $scan_growth}]
  }
}

# The outline was fixed at RTL freeze from the cells of the time at the plan's
# starting utilization, and the top and the grade are built around it; later
# cells fill the same core further.
lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {abs($core_width / $core_height - $aspect_ratio) > 0.02 * $aspect_ratio} {
  error [format "core %.2f x %.2f um is not %g:1" $core_width $core_height $aspect_ratio]
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% used (plan: %.0f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $start_utilization}] [expr {100 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source flow/tracks.tcl

# The rows start on whole rows from the die's origin: read the core back.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACROS
source flow/macros.tcl

# North macros sit on a row boundary just under the core's top edge, with their
# pins facing south; the channel state memory is mirrored so its pins face north.
set sample [macro_of $macro_sample]
set height [expr {double([[$sample getMaster] getHeight]) / $dbu}]
set north_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}]
place_macro_at $sample $core_x0 $north_y R0

set history [macro_of $macro_history]
set width [expr {double([[$history getMaster] getWidth]) / $dbu}]
set height [expr {double([[$history getMaster] getHeight]) / $dbu}]
set north_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}]
set east_x [expr {$core_x1 - ceil($width / $site_width) * $site_width}]
place_macro_at $history $east_x $north_y R0
set history_y $north_y

set state [macro_of $macro_state]
set width [expr {double([[$state getMaster] getWidth]) / $dbu}]
set centre_x [expr {$core_x0 + floor(($core_x1 - $core_x0) / 2 / $site_width) * $site_width}]
set west_x [expr {max($core_x0, $centre_x - ceil($width / $site_width) * $site_width)}]
place_macro_at $state $west_x $core_y0 MX

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/pins.tcl
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set lane_span [expr {[llength $lane_pins] * $lane_pin_pitch}]
place_edge_pins [lreverse $lane_pins] west [expr {$middle_y - $lane_span / 2}] [expr {$middle_y + $lane_span / 2}]

# The east edge takes every other port, in two halves round the clock pin.
# The history SRAM reaches the core's east edge, so the pins stop below its
# halo: above it they could escape only through the die margin.
set east_pins {}
foreach name [port_names] {
  if {$name ni $lane_pins && $name ne $clock_pin} {
    lappend east_pins $name
  }
}
set pin_room 20.0
set east_top [expr {min($core_y1, $history_y - $macro_halo) - $pin_room}]
set upper_span [expr {$east_top - $middle_y - $pin_room}]
set lower_span [expr {$middle_y - $pin_room - $core_y0 - $pin_room}]
set upper_count [expr {int(round([llength $east_pins] * $upper_span / ($upper_span + $lower_span)))}]
place_edge_pins [lreverse [lrange $east_pins 0 [expr {$upper_count - 1}]]] east [expr {$middle_y + $pin_room}] $east_top
place_edge_pins [lreverse [lrange $east_pins $upper_count end]] east [expr {$core_y0 + $pin_room}] [expr {$middle_y - $pin_room}]
place_pin -pin_name $clock_pin -layer Metal3 -location [list [expr {double([[$block getDieArea] xMax]) / $dbu}] $middle_y] -force_to_die_boundary
