set design_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $design_root flow settings.tcl]
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count $thread_count

# LIBRARIES
# Slow corner of all three thresholds, macros last; the first library sets the units (ps, fF).
read_liberty $slow_libs
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use $dont_use_cells

# REGISTERS
# Registers keep their names and stored polarity, and constant or equal ones stay, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The rebuild buffer's arrays hold 32 entries of 256 bits, built from registers.
set_memory_limit 8192
read_rtl -top $design_top {*}$sources
read_sdc -read_dir /opt/signoff $func_sdc

# The unit clock gates stay as instantiated, also where an enable turns out constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {![llength $clock_gates]} {
    error "no clock gate found"
}
set_dont_touch $clock_gates

synthesize -stages [file join $out_dir stages]
report_results
report_cell_usage
write_netlist [file join $out_dir ece.v]

# THRESHOLD MIX
set counts [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts macro
    }
}
set cell_count [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {double([dict get $counts SL]) / $cell_count}]
set summary [open [file join $out_dir cells.txt] w]
puts $summary [format "cells %d\nrvt %d\nlvt %d\nslvt %d\nslvt_share %.3f\nmacros %d" $cell_count \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_share [dict get $counts macro]]
close $summary
if {$slvt_share > $slvt_share_limit} {
    error [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}
