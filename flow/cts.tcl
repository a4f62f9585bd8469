set start_stage place
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] procs.tcl]
set report_dir [file join $build_dir cts]
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_all_ports
detailed_placement

# REPAIR AFTER PLACEMENT
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
strengthen_macro_drivers
detailed_placement

# CLOCK GATES
# Each unit's gate goes to the middle of the registers it clocks, so that its subtree starts there.
foreach gate [clock_gates] {
    lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
}

# ROOT BUFFER
# The core clock enters at the north edge and is driven to a root buffer at the core centre.
set core [$block getCoreArea]
set centre [list [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}] [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]]
set root_net [get_nets -of_objects [get_ports core_clk]]
set root [insert_buffer -buffer_cell $clock_root_buffer -net $root_net -location $centre \
    -buffer_name clock_root -net_name clock_root]
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own. Their clock pins leave the tree
# while it is built and join it afterwards at a tap ahead of their registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew
report_cts -out_file [file join $report_dir cts.rpt]

# The root wire from the clock pin's buffer at the north edge to the centre is cut in the middle.
set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports core_clk]]]]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set pin_driver [$iterm getInst]
    }
}
lassign [inst_centre $pin_driver] driver_x driver_y
lassign [inst_centre [$block findInst [get_full_name $root]]] root_x root_y
insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins "[get_full_name $root]/A"] \
    -location [list [expr {($driver_x + $root_x) / 2.0 / $dbu}] [expr {($driver_y + $root_y) / 2.0 / $dbu}]] \
    -buffer_name clock_root_repeater -net_name clock_root_repeater

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

foreach {iterm net_name} $macro_clocks {
    hang_macro_clock $iterm [$block findNet $net_name] $macro_clock_lead
}
estimate_parasitics -placement

# PORT REGISTER ARRIVALS
# Gated branches are balanced only coarsely, so the faster gates are padded one buffer at a time
# until the port registers sit inside the window about their clock's mean arrival at SS and FF.
balance_port_registers [file join $report_dir port_arrival.rpt]
detailed_placement

# REPAIR BEHIND THE TREE
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_last_gasp
strengthen_macro_drivers
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > [file join $report_dir skew.rpt]
report_port_spread [file join $report_dir port_arrival_final.rpt]
report_macro_clocks [file join $report_dir macro_clocks.rpt]
report_scenes [file join $report_dir scenes.rpt]
report_checks -path_delay max -scenes func_ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $report_dir setup.rpt]
report_checks -path_delay min -scenes func_ff -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > [file join $report_dir hold.rpt]
report_stage_summary [file join $report_dir summary.rpt]

save_stage cts
