include = ["signoff/trk_part.limits.toml", "signoff/trk_part.common.toml"]
design = "designs/trk_part.json"

[files]
synth = "build/trk_part/synth.v"
def = "build/trk_part/final.def"
gds = "build/trk_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trk_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part.shift.sdc"]
