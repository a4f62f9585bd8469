include = ["signoff/ece_b1.limits.toml", "signoff/design_b1.toml"]
name = "ece_b1"

# The constraint audit of one mode took over an hour on this netlist (137,000 cells, 1,590 ports)
# and was ended at the default time-out; this triples every tool's time-out.
patience = 3

# B1 is the routed B0 database after the read-statistics ECO, from the patched RTL, whose own
# synthesis is the netlist that the equivalence check compares with.
[files]
synth = "build/ece_b1/synth/ece.v"
def = "build/ece_b1/final/ece.def"
gds = "build/ece_b1/final/ece.gds"

# MODES
# B1 keeps B0's constraints, which hold the extended-lifetime qualification.
[[mode]]
name = "func"
sdc = ["constraints/func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b0.sdc"]

# FROZEN
# The ECO adds, resizes and removes logic, so neither logic nor placement is kept; its own check
# counts the cells and the moves against B0.
[frozen]
start = "build/ece_b0/final/ece.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "B1 is a functional ECO on the routed B0 database: clock tree, macros, pins, power grid and outline are frozen"
