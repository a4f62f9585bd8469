include = ["signoff/ece_b0.limits.toml", "signoff/design.toml"]
name = "ece_b0"

# The constraint audit of one mode took over an hour on this netlist (137,000 cells, 1,590 ports)
# and was ended at the default time-out; this triples every tool's time-out.
patience = 3

# B0 is the routed A0 database after the hold and transition ECO, from the same RTL and netlist.
# With -D layout=ece, A0 is timed under B0's constraints.
[vars]
layout = "ece_b0"

[files]
synth = "build/ece/synth/ece.v"
def = "build/$layout/final/ece.def"
gds = "build/$layout/final/ece.gds"

# MODES
# The extended-lifetime qualification: 10 ps of hold uncertainty and 100 ps of transition on
# signal nets, in B0's limits and in its constraints.
[[mode]]
name = "func"
sdc = ["constraints/func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b0.sdc"]

# FROZEN
# Placement is not kept, because resized cells may move up to 2 um; the ECO's own check measures
# that, the count of changed cells and the power grid.
[frozen]
start = "build/ece/final/ece.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 database: clock tree, macros, pins, power grid and outline are frozen"
