set start_stage cts
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] procs.tcl]
set ::clock_tree_built 1
read_constraints
protect_port_buffers
set report_dir [file join $build_dir grt]
file mkdir $report_dir

# GLOBAL ROUTE
# The route must end without overflow, or the stage stops here.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes [file join $report_dir scenes_before_repair.rpt]
global_route -start_incremental

# Routed clock wires move the port registers off their placement balance, so they are balanced
# again on the global routes.
balance_port_registers [file join $report_dir port_arrival_balance.rpt] global_routing
repair_electrical
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
split_macro_wires [file join $report_dir split_check.rpt]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_last_gasp
strengthen_macro_drivers
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_incremental.rpt]
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_scenes [file join $report_dir scenes.rpt]
report_checks -path_delay max -scenes func_ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $report_dir setup.rpt]
report_checks -path_delay min -scenes func_ff -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $report_dir hold.rpt]
report_stage_summary [file join $report_dir summary.rpt]
report_port_spread [file join $report_dir port_arrival.rpt]
write_guides [file join $report_dir ece.guide]

save_stage grt
