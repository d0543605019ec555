# FLAT DESIGN
# Both levels from their routed netlists and extracted wires, one corner, the
# top's constraints, the window where WINDOW_SDC names it, and the partitions'
# register exceptions under each instance. Sourced by flat_timing.tcl and
# eco1_paths.tcl.
# INPUTS
foreach name {MODE CORNER MACROS TOP_NETLIST TOP_SPEF TOP_SDC PART_NETLIST PART_SPEF PART_SDC} {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF TOP_SDC PART_NETLIST PART_SPEF PART_SDC} {
  if {![file isfile $::env($name)]} {
    error "flat timing: missing input $::env($name)"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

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

# NETLISTS
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trk_top
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == trk_part" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "flat timing: expected partitions u_part0 to u_part3, found [join $partitions {, }]"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}

# Outputs that drive nothing, such as unused SRAM outputs, have no wire; any
# other driver without parasitics fails the run.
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
  error "flat timing: [llength $bare] drivers without parasitics, such as [join [lrange $bare 0 4] {, }]"
}

# CONSTRAINTS
# WINDOW_SDC, where set, lists constraints read after the top's own, such as
# the window between the two synchronous clock pins.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set window_sdcs {}
if {[info exists ::env(WINDOW_SDC)]} {
  set window_sdcs $::env(WINDOW_SDC)
}
foreach sdc $window_sdcs {
  if {![file isfile $sdc]} {
    error "flat timing: missing input $sdc"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARTITION CROSSINGS
# The top's constraints leave the crossings inside each partition to the
# partition's own. Its register exceptions apply here under each instance
# name, with that partition's lane clock; the exceptions on its reset ports are
# the top's own, on the pins and ports that drive them.
set file [open $::env(PART_SDC)]
set partition_constraints [read $file]
close $file
set promoted 0
foreach line [split $partition_constraints "\n"] {
  if {![regexp {^set_(max_delay|false_path)\M.*\[get_cells \{([^\}]+)\}\]} $line -> - pattern]} {
    continue
  }
  foreach partition $partitions {
    set lane_clock lane_clk[string index $partition end]
    if {[get_cells -quiet $partition/$pattern] eq ""} {
      error "flat timing: $partition/$pattern matches no register"
    }
    eval [string map [list "get_cells \{" "get_cells \{$partition/" {get_clocks lane_clk]} "get_clocks $lane_clock\]"] $line]
    incr promoted
  }
}
if {$promoted == 0} {
  error "flat timing: no register exceptions in $::env(PART_SDC)"
}
