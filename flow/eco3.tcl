# ECO 3: REVISION B IN METAL1 TO METAL3
# Reads the top after ECO 2 with its extracted wires, connects the spares that
# the patch's mapping chose and moves the patch's pins, times every path
# through a new or changed net at both corners with the clock pin window, and
# writes the edited layout, whose old wires are all still in place, for the
# held route.
source flow/setup.tcl
foreach name {START_DIR EDITS ROUTE_NETS} {
  if {![info exists ::env($name)]} {
    error "eco3: $name is not set"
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

set block [ord::get_db_block]
file mkdir $stage_dir

# EDITS
proc eco_connect {inst_name pin_name net_name} {
  # Names come as the DEF writes them; the database may hold them unescaped.
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco3: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco3: $inst_name has no pin $pin_name"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $net_name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  # A spare and its tie nets are dont_touch until the patch takes it.
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  set held {}
  foreach touched [list $old_net $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
}
source $::env(EDITS)

# TIMING BEFORE ROUTING
# New and changed nets are estimated from their pins' places, every other net
# keeps its extracted wires.
estimate_parasitics -placement
foreach timing_corner $corners {
  read_spef -corner $timing_corner $start_dir/final.spef
}
set net_file [open $::env(ROUTE_NETS)]
set route_nets [read $net_file]
close $net_file
set timing [open $stage_dir/eco3.timing.txt w]
set worst_setup {}
set worst_hold {}
foreach net_name $route_nets {
  if {[string match spare_*_low $net_name] || [string match spare_*_high $net_name]} {
    continue
  }
  foreach {corner side} {slow max fast min} {
    foreach path_end [find_timing_paths -through [get_nets $net_name] -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      set start [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
      set end [get_full_name [get_property $path_end endpoint]]
      puts $timing [format "%-28s %-5s %s %+.3f ns  %s -> %s" $net_name $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack $start $end]
      if {$side eq "max" && ($worst_setup eq {} || $slack < $worst_setup)} {
        set worst_setup $slack
      }
      if {$side eq "min" && ($worst_hold eq {} || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    }
  }
}
puts $timing "worst setup [format %+.3f $worst_setup] ns at the slow corner, worst hold [format %+.3f $worst_hold] ns at the fast corner"
close $timing

write_db $stage_dir/6_eco3_place.odb
write_def $stage_dir/6_eco3_place.def
# The top's own hold target at the fast corner, and setup, before any wire is drawn
if {$worst_setup < 0 || $worst_hold < 0.1} {
  error "eco3: a new path misses timing before routing, see $stage_dir/eco3.timing.txt"
}
