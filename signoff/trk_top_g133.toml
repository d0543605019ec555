include = ["signoff/trk_top_g133.limits.toml", "signoff/trk_top.common.toml"]
design = "designs/trk_top_g133.json"

# The partition macro's build folder (trk_top.common.toml): the grade's own
# partition, whose views are timed at 7.5 ns
[vars]
part = "trk_part_g133"

# The 133.3 MHz grade's top, in its own build folders: routed with the clock
# pin window read from the first stage, then the same hold repair against the
# window as the product's ECO 1, on the routed database
[files]
synth = "build/trk_top_g133/synth.v"
def = "build/trk_top_g133_eco1/final.def"
gds = "build/trk_top_g133_eco1/final.gds"

# MODES
# The constraints take the core period from GRADE, and each mode reads the
# clock pin window after the top's own constraints from the first run
[[mode]]
name = "func"
sdc = ["constraints/trk_top.func.sdc", "constraints/trk_top.window.sdc"]
vars = { GRADE = "g133" }

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc", "constraints/trk_top.window.sdc"]
vars = { GRADE = "g133" }

# FROZEN
# A drop-in for the product's top after its hold stage: the grade keeps its
# ports, pin shapes, pin order and outline.
[frozen]
start = "build/trk_top_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
