include = ["signoff/trk_top.limits.toml", "signoff/trk_top.common.toml"]
design = "design.json"

# The partition macro's build folder (trk_top.common.toml)
[vars]
part = "trk_part"

# Release 1.0's routed top
[files]
synth = "build/trk_top/synth.v"
def = "build/trk_top/final.def"
gds = "build/trk_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc"]
