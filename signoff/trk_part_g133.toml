include = ["signoff/trk_part_g133.limits.toml", "signoff/trk_part.common.toml"]
design = "designs/trk_part_g133.json"

# The 133.3 MHz grade's partition, in its own build folder
[files]
synth = "build/trk_part_g133/synth.v"
def = "build/trk_part_g133/final.def"
gds = "build/trk_part_g133/final.gds"

# MODES
# The constraints take the core period from GRADE
[[mode]]
name = "func"
sdc = ["constraints/trk_part.func.sdc"]
vars = { GRADE = "g133" }

[[mode]]
name = "shift"
sdc = ["constraints/trk_part.shift.sdc"]
vars = { GRADE = "g133" }

# FROZEN
# A drop-in for the product's routed partition: the grade keeps its ports,
# pin shapes, pin order and outline, so that the top's floorplan and the four
# placements need no change.
[frozen]
start = "build/trk_part/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
