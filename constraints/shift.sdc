# Times in ps, capacitances in fF

# CLOCKS
# Both clocks come from the tester at the scan shift rate.
set shift_period 10000.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The flow sets clock_tree_built once the tree exists; before that the clocks stay ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate: on their delays, and
# on their setup and hold checks (50 ps each in the view, timed as 55 ps).
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros
set_timing_derate -late -cell_check 1.10 $typical_macros
set_timing_derate -early -cell_check 1.10 $typical_macros

# MODE
# Scan shift: every scan flop takes its scan input, clock gates open and macros disabled.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset pins drive the flops directly, past the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port has 40% of the shift period outside. The resets are ordinary tester inputs here,
# since test_mode hands them straight to the flops.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]
set port_delay [expr {0.40 * $shift_period}]

# core_clk ports: host and network streams, core reset, test pins and chains 0 to 14
set ring_chain_ports [get_ports {scan_in[15] scan_out[15]}]
set core_inputs [get_ports {host_* net_* core_rst_n test_mode scan_en scan_in[*]} -filter "direction == input"]
set core_outputs [get_ports {host_* net_* scan_out[*]} -filter "direction == output"]
set core_inputs [delete_from_list $core_inputs $ring_chain_ports]
set core_outputs [delete_from_list $core_outputs $ring_chain_ports]
set_input_delay {*}$core_reference -max $port_delay $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $port_delay $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# ring_clk ports: ring flits, ring id, ring reset and chain 15
set ring_inputs [get_ports {ring_in_* ring_id[*] ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring_reference -max $port_delay $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $port_delay $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# CROSSINGS BETWEEN core_clk AND ring_clk
# The tester runs the two clocks without a fixed phase, as in functional mode. The request,
# acknowledge and core reset toggles enter the other domain through two-stage synchronizers.
set first_stages [get_pins *first_stage*/D]
if {![llength $first_stages]} {
    error "no synchronizer first stage found"
}

# Bound the wire into each first stage to one core functional period.
set_max_delay -ignore_clock_latency 943 -to $first_stages
# core_rst_n reaches the ring side's first stage straight from the tester, so its bound starts
# after the port delay.
set_max_delay -ignore_clock_latency [expr {$port_delay + 943}] -from [get_ports core_rst_n] -to $first_stages
# The second stage absorbs a late or metastable capture, so the first stage has no hold check.
set_false_path -hold -to $first_stages
