set transition_bound 100.0              ;# ps, B0's limit on signal nets
set hold_bound 10.0                     ;# ps, B0's hold uncertainty

proc read_constraints {path} {
    set lines {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[regexp {^source .*\[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
            lappend lines {*}[read_constraints [file join [file dirname $path] $name]]
        } elseif {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
            # the port budget procedures, which set no limit
        } elseif {[regexp {^source } $line]} {
            error "b0_limits: $path: a source line that this check cannot follow: $line"
        } else {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}

set failed 0
foreach sdc $argv {
    set transition ""
    set hold ""
    foreach line [read_constraints $sdc] {
        if {[regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]$} $line -> value]} {
            set transition $value
        } elseif {[regexp {^set_max_transition} $line]} {
            puts "FAIL b0_limits: $sdc: a transition limit that this check cannot read: $line"
            incr failed
        }
        if {[regexp {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]$} $line -> value]} {
            set hold $value
        } elseif {[regexp {^set_clock_uncertainty.*-hold} $line]} {
            puts "FAIL b0_limits: $sdc: a hold uncertainty that this check cannot read: $line"
            incr failed
        }
    }
    if {$transition eq "" || $transition > $transition_bound} {
        puts "FAIL b0_limits: $sdc: max transition '$transition' ps, bound $transition_bound"
        incr failed
    } elseif {$hold eq "" || $hold < $hold_bound} {
        puts "FAIL b0_limits: $sdc: hold uncertainty '$hold' ps, bound $hold_bound"
        incr failed
    } else {
        puts "PASS b0_limits: $sdc: max transition $transition ps, hold uncertainty $hold ps"
    }
}
if {$failed || ![llength $argv]} {
    exit 1
}
