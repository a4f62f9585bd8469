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
reason = "B1 is a functional ECO on the routed B0 database: clock tree cells, macros, pins, power grid and outline are frozen, and the clock tree gains only the sinks listed under except"
# The clock tree's sinks: B1's new registers on B0's leaf nets, and the response data registers whose
# synthesis name changes, which keep their cells, places and clocks. The tree's cells and places are
# kept.
except = [
    "u_host_port.read_failed$_SDFF_PP0_", "u_host_port.u_pages_failed.count*",
    "u_net_port.rx_failed$_SDFF_PP0_", "u_net_port.rx_pin_in_packet$_SDFFE_PP0P_", "u_net_port.u_splits_failed.count*",
    "u_ring_if.held_read_data[16]$_DFFE_PP_", "u_ring_if.held_read_data[17]$_DFFE_PP_", "u_ring_if.held_read_data[18]$_DFFE_PP_", "u_ring_if.held_read_data[19]$_DFFE_PP_", "u_ring_if.held_read_data[20]$_DFFE_PP_", "u_ring_if.held_read_data[21]$_DFFE_PP_", "u_ring_if.held_read_data[22]$_DFFE_PP_", "u_ring_if.held_read_data[23]$_DFFE_PP_", "u_ring_if.held_read_data[24]$_DFFE_PP_", "u_ring_if.held_read_data[25]$_DFFE_PP_", "u_ring_if.held_read_data[26]$_DFFE_PP_", "u_ring_if.held_read_data[27]$_DFFE_PP_", "u_ring_if.held_read_data[28]$_DFFE_PP_", "u_ring_if.held_read_data[29]$_DFFE_PP_", "u_ring_if.held_read_data[30]$_DFFE_PP_", "u_ring_if.held_read_data[31]$_DFFE_PP_",
    "u_ring_if.ring_out_data[16]$_SDFF_PP0_", "u_ring_if.ring_out_data[17]$_SDFF_PP0_", "u_ring_if.ring_out_data[18]$_SDFF_PP0_", "u_ring_if.ring_out_data[19]$_SDFF_PP0_", "u_ring_if.ring_out_data[20]$_SDFF_PP0_", "u_ring_if.ring_out_data[21]$_SDFF_PP0_", "u_ring_if.ring_out_data[22]$_SDFF_PP0_", "u_ring_if.ring_out_data[23]$_SDFF_PP0_", "u_ring_if.ring_out_data[24]$_SDFF_PP0_", "u_ring_if.ring_out_data[25]$_SDFF_PP0_", "u_ring_if.ring_out_data[26]$_SDFF_PP0_", "u_ring_if.ring_out_data[27]$_SDFF_PP0_", "u_ring_if.ring_out_data[28]$_SDFF_PP0_", "u_ring_if.ring_out_data[29]$_SDFF_PP0_", "u_ring_if.ring_out_data[30]$_SDFF_PP0_", "u_ring_if.ring_out_data[31]$_SDFF_PP0_",
    "u_ring_if.ring_out_data[16]$_DFF_P_", "u_ring_if.ring_out_data[17]$_DFF_P_", "u_ring_if.ring_out_data[18]$_DFF_P_", "u_ring_if.ring_out_data[19]$_DFF_P_", "u_ring_if.ring_out_data[20]$_DFF_P_", "u_ring_if.ring_out_data[21]$_DFF_P_", "u_ring_if.ring_out_data[22]$_DFF_P_", "u_ring_if.ring_out_data[23]$_DFF_P_", "u_ring_if.ring_out_data[24]$_DFF_P_", "u_ring_if.ring_out_data[25]$_DFF_P_", "u_ring_if.ring_out_data[26]$_DFF_P_", "u_ring_if.ring_out_data[27]$_DFF_P_", "u_ring_if.ring_out_data[28]$_DFF_P_", "u_ring_if.ring_out_data[29]$_DFF_P_", "u_ring_if.ring_out_data[30]$_DFF_P_", "u_ring_if.ring_out_data[31]$_DFF_P_",
]
