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
# Spare groups' tie nets keep to Metal1 and Metal2, as ECO 2 routed them,
# which leaves Metal3 above the group to the patch's own nets.
set tie_nets [lsearch -all -inline -regexp $route_nets {^spare_[0-9]+_(low|high)$}]
if {$tie_nets ne {}} {
  set_net_routing -layers Metal1-Metal2 [get_nets $tie_nets]
}
global_route
set seed 0
if {[info exists ::env(ROUTE_SEED)]} {
  set seed $::env(ROUTE_SEED)
}
# The patch's own nets go first and the tie nets give way.
set signal_nets [lsearch -all -inline -not -regexp $route_nets {^spare_[0-9]+_(low|high)$}]
detailed_route -output_drc $::env(ROUTED_DEF).drc.txt -skip_antennas -or_seed $seed -first_nets $signal_nets
write_def $::env(ROUTED_DEF)
