source flow/setup.tcl
read_db $stage_dir/2_floorplan.odb
read_sdc $::env(SDC)
foreach sdc [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}] {
  read_sdc $sdc
}
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers

# FIRST PLACEMENT
global_placement -timing_driven -density $placement_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
buffer_ports
global_connect

# FINAL PLACEMENT
global_placement -incremental -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/report.tcl

write_db $stage_dir/3_place.odb
write_def $stage_dir/3_place.def
write_verilog $stage_dir/3_place.v
