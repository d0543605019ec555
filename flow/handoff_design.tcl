# INPUTS
foreach name {CORNERS MACROS NETLIST PART_LIB_DIR SPEF_DIR SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {NETLIST SDC} {
  if {![file isfile $::env($name)]} {
    error "missing input $::env($name)"
  }
}
set corners $::env(CORNERS)

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners {*}$corners
foreach corner $corners {
  set cell_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  # The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
  set macro_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
  }
  read_liberty -corner $corner $::env(PART_LIB_DIR)/trk_part_$corner.lib
}

# DESIGN
# The parasitics go in ahead of the constraints, so that the port budgets count
# from the register nearest the mean clock arrival of the extracted layout, and
# again after them, since the output loads count only then.
read_verilog $::env(NETLIST)
link_design trk_top
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/trk_top_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Constraints read after the top's own, such as the clock pin window.
if {[info exists ::env(WINDOW_SDC)]} {
  foreach sdc $::env(WINDOW_SDC) {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/trk_top_$corner.spef
}
