include = ["signoff/trk_top.limits.toml", "signoff/trk_top.common.toml"]
design = "design.json"

# The partition macro's build folder (trk_top.common.toml): the product's
# partition with its spare groups
[vars]
part = "trk_part_eco2"

# The 117.6 MHz product's top: routed with the clock pin window read from the
# first stage, hold repair against the window on the routed database, then 25
# spare groups of 18 cells along the east column and the north strip
[files]
synth = "build/trk_top/synth.v"
def = "build/trk_top_eco2/final.def"
gds = "build/trk_top_eco2/final.gds"

# MODES
# Each mode reads the clock pin window after the top's own constraints
[[mode]]
name = "func"
sdc = ["constraints/trk_top.func.sdc", "constraints/trk_top.window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc", "constraints/trk_top.window.sdc"]

# SPARE STAGE
# The top after the hold stage is the start. Only the spare groups and the
# fillers around them are new; every start cell stays where it was, and the
# logic is the start's apart from the spares, which drive nothing.
[frozen]
start = "build/trk_top_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells of the spare stage: inputs tied to their group's tie cells, outputs open, flops clocked by a tied-low pin, so they change no function and join no clock tree"

# The plan's spare count at most, and no start cell removed, resized or moved
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
