source [file join [file dirname [info script]] .. flow settings.tcl]

# One layout a session: B0's final database with its extraction, or B1's.
set step $::env(LEAVES_STEP)
if {$step ni {b0 b1}} {
    error "LEAVES_STEP is '$step', not b0 or b1"
}
set eco_dir [file join $design_root build ece_b1 eco]
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $design_root build [expr {$step eq "b0" ? "ece_b0" : "ece_b1"}] final ece.odb]
source [file join $platform_dir setRC.tcl]
set func_sdc [file join $design_root constraints func_b0.sdc]
set shift_sdc [file join $design_root constraints shift_b0.sdc]
source [file join $design_root flow scenes.tcl]
set ::clock_tree_built 1

# Port budgets take the mean clock arrival of the routed tree, so the constraints are read again
# once the parasitics are in, and the parasitics once more for the loads that the constraints set.
read_spef [file join $eco_dir $step.spef]
read_constraints
read_spef [file join $eco_dir $step.spef]
set block [ord::get_db_block]

# LOADED LEAVES
# The leaf nets that took new registers, from the ECO's own listing
set channel [open [file join $eco_dir clock_leaves.txt]]
set leaves [dict create]
foreach line [split [read $channel] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set leaves [lindex $line 1] 1
    }
}
close $channel
if {![dict size $leaves]} {
    error "the ECO's listing names no leaf net"
}

# Sinks, worst hold slack at their data pins over every scene, and worst slew at their clock pins
set output [open [file join $eco_dir leaves_$step.txt] w]
puts $output [format "%-28s %6s %9s %9s" leaf sinks hold_ps slew_ps]
foreach name [lsort [dict keys $leaves]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no leaf net $name in $step"
    }
    set sinks 0
    set worst_hold 1e9
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set inst [$iterm getInst]
        set worst_slew [expr {max($worst_slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
        set data [get_pins -quiet [$inst getName]/D]
        if {[llength $data] && [get_property $data slack_min] ne "INF"} {
            set worst_hold [expr {min($worst_hold, [get_property $data slack_min])}]
        }
    }
    puts $output [format "%-28s %6d %9.1f %9.1f" $name $sinks $worst_hold $worst_slew]
}
close $output
puts "b1_leaves: [dict size $leaves] leaf nets of $step written"
