include = ["signoff/ece.limits.toml", "signoff/design.toml"]

[files]
synth = "build/ece/synth/ece.v"
def = "build/ece/final/ece.def"
gds = "build/ece/final/ece.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
