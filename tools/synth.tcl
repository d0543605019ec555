# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(OUT_DIR)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# SETTINGS
set_thread_count $::env(THREADS)

# Flops are limited to the one that has a scan twin with the same pins, so the
# swap after the floorplan is one for one. Clock gates stay as instantiated.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_sighold
  sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Synchronizers stay modules of their own, so that their flops can be found by
# instance in the flat netlist.
set_keep_hierarchy sync_*

# DESIGN
set sources {}
set file_list [open $::env(SOURCES)]
foreach line [split [read $file_list] "\n"] {
  if {$line ne ""} {
    lappend sources $line
  }
}
close $file_list

set options [list -top $::env(TOP)]
foreach define $::env(DEFINES) {
  lappend options -define $define
}
foreach module $::env(BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources
link_design

set synchronizers [open $out/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical"] {
  if {[string match sync_* [get_property $cell ref_name]]} {
    puts $synchronizers [get_full_name $cell]
  }
}
close $synchronizers

read_sdc -read_dir /opt/signoff $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc -read_dir /opt/signoff $sdc
}

# BUILD
synthesize -stages $out/stages
report_results > $out/synth.results.txt
report_cell_usage -flat > $out/synth.stat.txt
write_netlist -flat -paths $out/synth.v

# CELL COUNT
set counts [dict create cells 0 logic 0 registers 0 buffers 0 ties 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro] || ![string match sg13g2_* $master]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[string match sg13g2_*df* $master]} {
      dict incr counts registers
    }
  }
}
set count_file [open $out/synth.counts w]
dict for {name value} $counts {
  puts $count_file "$name $value"
}
close $count_file
