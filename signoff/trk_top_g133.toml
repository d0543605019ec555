include = ["signoff/trk_top_g133.limits.toml", "signoff/trk_top.common.toml"]
design = "designs/trk_top_g133.json"

# The 133.3 MHz grade's top, in its own build folder
[files]
synth = "build/trk_top_g133/synth.v"
def = "build/trk_top_g133/final.def"
gds = "build/trk_top_g133/final.gds"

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
