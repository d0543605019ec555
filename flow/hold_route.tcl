# ROUTE A FEW NETS WITH THE REST HELD
# Reads a scratch DEF in which every other net is special wiring, routes its
# regular nets within ROUTE_LAYERS and writes the result. The router's
# antenna cure stays off; check_antennas judges the spliced layout.
source flow/setup.tcl
foreach name {SCRATCH_DEF ROUTE_LAYERS ROUTED_DEF} {
  if {![info exists ::env($name)]} {
    error "hold_route: $name is not set"
  }
}
read_def $::env(SCRATCH_DEF)
source flow/layout.tcl
source flow/$level.tcl
apply_routing_layers

set route_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    lappend route_nets [$net getName]
  }
}
puts "hold_route: [llength $route_nets] nets to route"
set_net_routing -layers $::env(ROUTE_LAYERS) [get_nets $route_nets]
global_route
set seed 0
if {[info exists ::env(ROUTE_SEED)]} {
  set seed $::env(ROUTE_SEED)
}
detailed_route -output_drc $::env(ROUTED_DEF).drc.txt -skip_antennas -or_seed $seed
write_def $::env(ROUTED_DEF)
