include = ["signoff/trk_top.limits.toml", "signoff/trk_top.common.toml"]
design = "design.json"

# The partition macro's build folder (trk_top.common.toml)
[vars]
part = "trk_part"

# The top after ECO 1: hold repair on release 1.0's routed top against the
# window between the two synchronous clock pins
[files]
synth = "build/trk_top/synth.v"
def = "build/trk_top_eco1/final.def"
gds = "build/trk_top_eco1/final.gds"

# MODES
# Each mode reads the clock pin window after the top's own constraints
[[mode]]
name = "func"
sdc = ["constraints/trk_top.func.sdc", "constraints/trk_top.window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc", "constraints/trk_top.window.sdc"]

# FROZEN
# Release 1.0's routed top is the start. The ECO adds delay cells and the
# fillers around them, which the comparison leaves out; every start cell
# stays where it was.
[frozen]
start = "build/trk_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# ECO GOALS
# Delay cells alone: at most one for each hundred of the top's 15,735 routed
# cells, and no start cell removed, resized or moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
