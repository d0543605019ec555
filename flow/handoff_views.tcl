source flow/setup.tcl
read_db $stage_dir/final.odb
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir

# CONSTRAINTS
# The timing model would count the clock port's driving cell into every arc,
# and only this corner's library is loaded, so set_driving_cell is left out.
set sdc_file [open $::env(SDC)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
set view_sdc_name $work_dir/$level.$corner.view.sdc
set view_sdc [open $view_sdc_name w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc_name
source flow/layout.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
