# B0 constraints that keep the transition limit of A0
source [file join [file dirname [info script]] ../../constraints/func_b0.sdc]
set_max_transition 150 [current_design]
