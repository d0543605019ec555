# ROUTE A FEW NETS WITH THE REST HELD
# Reads a scratch DEF in which every other net is special wiring, routes the
# listed nets within ROUTE_LAYERS and writes the result. The router's antenna
# cure stays off; check_antennas judges the spliced layout.
source flow/setup.tcl
foreach name {SCRATCH_DEF ROUTE_NETS ROUTE_LAYERS ROUTED_DEF} {
  if {![info exists ::env($name)]} {
    error "hold_route: $name is not set"
  }
}
read_def $::env(SCRATCH_DEF)
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers

set net_file [open $::env(ROUTE_NETS)]
set route_nets [read $net_file]
close $net_file
set_net_routing -layers $::env(ROUTE_LAYERS) [get_nets $route_nets]
global_route
detailed_route -output_drc $::env(ROUTED_DEF).drc.txt -skip_antennas
write_def $::env(ROUTED_DEF)
