include = ["signoff/trk_part.limits.toml", "signoff/trk_part.common.toml"]
design = "designs/trk_part.json"

# The 117.6 MHz product's partition: routed, then 35 spare groups of 18 cells
# with their inputs tied and their outputs open
[files]
synth = "build/trk_part/synth.v"
def = "build/trk_part_eco2/final.def"
gds = "build/trk_part_eco2/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trk_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part.shift.sdc"]

# SPARE STAGE
# The routed partition is the start. Only the spare groups and the fillers
# around them are new; every start cell stays where it was, and the logic is
# the start's apart from the spares, which drive nothing.
[frozen]
start = "build/trk_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells of the spare stage: inputs tied to their group's tie cells, outputs open, flops clocked by a tied-low pin, so they change no function and join no clock tree"

# The plan's spare count at most, and no start cell removed, resized or moved
[[goal]]
figure = "cells_added"
max = 630

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
