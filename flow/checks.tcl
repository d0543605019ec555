source flow/setup.tcl
read_db $stage_dir/3_place.odb
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
source flow/layout.tcl
set failures {}

# CONSTRAINTS
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SCAN CHAINS
source flow/scan_trace.tcl
set failures [concat $failures $trace_failures]

# VERDICT
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "checks passed: [llength $macros] macros"
