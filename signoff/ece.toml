include = ["signoff/ece.limits.toml", "signoff/design.toml"]

# The constraint audit of one mode took over an hour on this netlist (137,000 cells, 1,590 ports)
# and was ended at the default time-out; this triples every tool's time-out.
patience = 3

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
