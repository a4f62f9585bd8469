# Times in ps, capacitances in fF

# B0 keeps every constraint of A0 and adds the extended-lifetime qualification.
source [file join [file dirname [info script]] func.sdc]

# EXTENDED LIFETIME
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
