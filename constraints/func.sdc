# Times in ps, capacitances in fF

# CLOCKS
set core_period 943.0
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional data input.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# host DMA streams, west edge
set host_delay [expr {0.65 * $core_period}]
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$core_reference -max $host_delay $host_inputs
set_input_delay {*}$core_reference -min 0 $host_inputs
set_output_delay {*}$core_reference -max $host_delay $host_outputs
set_output_delay {*}$core_reference -min 0 $host_outputs

# network streams, east edge
set net_delay [expr {0.45 * $core_period}]
set net_inputs [get_ports net_* -filter "direction == input"]
set net_outputs [get_ports net_* -filter "direction == output"]
set_input_delay {*}$core_reference -max $net_delay $net_inputs
set_input_delay {*}$core_reference -min 0 $net_inputs
set_output_delay {*}$core_reference -max $net_delay $net_outputs
set_output_delay {*}$core_reference -min 0 $net_outputs

# ring flits and the static ring id, north edge
set ring_delay [expr {0.40 * $ring_period}]
set ring_inputs [get_ports {ring_in_* ring_id[*]}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_reference -max $ring_delay $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_delay $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# test pins, with chain 15 on ring_clk
set test_delay [expr {0.40 * $core_period}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set ring_chain_ports [get_ports {scan_in[15] scan_out[15]}]
set test_inputs [delete_from_list $test_inputs $ring_chain_ports]
set test_outputs [delete_from_list $test_outputs $ring_chain_ports]
set_input_delay {*}$core_reference -max $test_delay $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set_output_delay {*}$core_reference -max $test_delay $test_outputs
set_output_delay {*}$core_reference -min 0 $test_outputs
set_input_delay {*}$ring_reference -max $ring_delay [get_ports {scan_in[15]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max $ring_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS
set raw_resets [get_ports {core_rst_n ring_rst_n}]

# core_rst_n and ring_rst_n clear the reset synchronizers and the pin reset stages asynchronously,
# the only flops with a clear pin. Bound those wires to one core period. The valid and ready pins
# fall through those clear pins, which the timer does not trace, so they need no path of their own.
set_max_delay -ignore_clock_latency $core_period -from $raw_resets -to [all_registers -async_pins]
# Release is retimed by two flops in each domain, so the raw resets carry no hold check.
set_false_path -hold -from $raw_resets

# CROSSINGS BETWEEN core_clk AND ring_clk
# The request, acknowledge and core reset toggles enter the other domain through two-stage
# synchronizers. The words that travel with them are held still from before a toggle leaves until
# after it comes back (registers named held_*), on the ring side for requests and on the core side
# for read data.
set first_stages [get_pins *first_stage*/D]
set ring_words {}
foreach cell [all_registers -clock ring_clk -cells] {
    if {[string match *held_* [get_full_name $cell]]} {
        lappend ring_words $cell
    }
}
set core_words {}
foreach cell [all_registers -clock core_clk -cells] {
    if {[string match *held_* [get_full_name $cell]]} {
        lappend core_words $cell
    }
}
if {![llength $first_stages] || ![llength $ring_words] || ![llength $core_words]} {
    error "no synchronizer first stage or held word found"
}

# Bound the wire into each first stage to one core period.
set_max_delay -ignore_clock_latency $core_period -to $first_stages
# The second stage absorbs a late or metastable capture, so the first stage has no hold check.
set_false_path -hold -to $first_stages

# The core side takes a held request word at the earliest two core edges after the toggle that
# left with it reaches the first stage, so bound the word to two core periods.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $ring_words -to [get_clocks core_clk]
# The ring side takes held read data two ring edges after the acknowledge at the earliest. Bound it
# to the same two core periods, well inside that.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $core_words -to [get_clocks ring_clk]
# A held request word is still when the core side samples it, so it has no hold check.
set_false_path -hold -from $ring_words -to [get_clocks core_clk]
# Held read data is still when the ring side samples it, so it has no hold check.
set_false_path -hold -from $core_words -to [get_clocks ring_clk]
