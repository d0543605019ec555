include = ["signoff/trk_top.limits.toml", "signoff/trk_top.common.toml"]
design = "designs/trk_top_eco3.json"

# The partition macro's build folder (trk_top.common.toml): the partition
# after ECO 2
[vars]
part = "trk_part_eco2"

# Revision B: the top after ECO 2 with the patch of eco/ made in Metal1 to
# Metal3 on its spares, proved against the patched RTL's synthesized netlist
[files]
synth = "build/trk_top_eco3/synth.v"
def = "build/trk_top_eco3/final.def"
gds = "build/trk_top_eco3/final.gds"

# MODES
# Each mode reads the clock pin window after the top's own constraints
[[mode]]
name = "func"
sdc = ["constraints/trk_top.func.sdc", "constraints/trk_top.window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc", "constraints/trk_top.window.sdc"]

# FROZEN
# The top after ECO 2 is the start. Revision B changes only the masks of
# Metal1, Via1, Metal2, Via2 and Metal3: the same cells stand in the same
# places, fill included, the clock tree is as it was (the patch takes no
# spare flop), and the wires, vias and fill of Via3 and every layer above
# are held.
[frozen]
start = "build/trk_top_eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ECO GOALS
# A metal change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
