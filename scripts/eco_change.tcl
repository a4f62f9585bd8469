lassign $argv start_path final_path max_changed removals
if {$max_changed eq ""} {
    set max_changed 3000                ;# cells added or resized, B0
}
set max_move 2.0                        ;# um, for any cell of the start
if {$removals ni {"" removals}} {
    puts "FAIL eco_change: unknown option '$removals'"
    exit 1
}

proc fail {reason} {
    puts "FAIL eco_change: $reason"
    exit 1
}

# READ
# Fill is placed again after the ECO, so filler cells are left out. The special nets are kept as
# text, since the power grid must come out unchanged.
proc read_def {path} {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read '$path'"
    }
    set channel [open $path]
    set cells [dict create]
    set grid ""
    set units 0
    set die ""
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            continue
        }
        if {[regexp {^DIEAREA} $line]} {
            set die $line
            continue
        }
        if {[regexp {^(COMPONENTS|SPECIALNETS)\s} $line -> section]} {
            continue
        }
        if {[regexp {^END (COMPONENTS|SPECIALNETS)} $line]} {
            set section ""
            continue
        }
        if {$section eq "SPECIALNETS"} {
            append grid $line "\n"
        } elseif {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            if {[string match FILLER* $master]} {
                continue
            }
            if {![regexp {\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
                fail "unplaced or unparsed component line in [file tail $path]: '$line'"
            }
            dict set cells $name [list $master $x $y]
        }
    }
    close $channel
    if {$units == 0 || $die eq "" || $grid eq "" || [dict size $cells] == 0} {
        fail "[file tail $path] lacks units, die area, special nets or components"
    }
    return [list $units $die $grid $cells]
}

lassign [read_def $start_path] start_units start_die start_grid start_cells
lassign [read_def $final_path] final_units final_die final_grid final_cells
if {$start_units != $final_units} {
    fail "database units differ ($start_units, $final_units)"
}

# COMPARE
set added 0
set resized 0
set moved 0
set removed {}
set largest 0.0
set largest_cell ""
dict for {name state} $start_cells {
    if {![dict exists $final_cells $name]} {
        lappend removed $name
        continue
    }
    lassign $state master x y
    lassign [dict get $final_cells $name] final_master final_x final_y
    if {$master ne $final_master} {
        incr resized
    }
    set move [expr {(abs($final_x - $x) + abs($final_y - $y)) / double($start_units)}]
    if {$move > 0} {
        incr moved
    }
    if {$move > $largest} {
        set largest $move
        set largest_cell $name
    }
}
set added_cells {}
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name]} {
        lappend added_cells $name
    }
}

# A removed register and an added one of the same master, in the same place and with the same
# name up to its synthesis suffix ($...), are one register renamed.
set renamed 0
set places [dict create]
foreach name $added_cells {
    dict lappend places [list [dict get $final_cells $name] [lindex [split $name $] 0]] $name
}
set kept_removed {}
foreach name $removed {
    set key [list [dict get $start_cells $name] [lindex [split $name $] 0]]
    if {[string first $ $name] > 0 && [dict exists $places $key] && [llength [dict get $places $key]]} {
        dict set places $key [lrange [dict get $places $key] 1 end]
        incr renamed
    } else {
        lappend kept_removed $name
    }
}
set removed $kept_removed
set added [expr {[llength $added_cells] - $renamed}]

# VERDICT
# With 'removals', removed cells count among the changed ones; without, any removal fails.
set changed [expr {$added + $resized + ($removals eq "removals" ? [llength $removed] : 0)}]
set figure [format "%d cells added, %d resized, %d removed (%d of %d allowed), %d renamed, %d moved, largest move %.3f um%s" \
    $added $resized [llength $removed] $changed $max_changed $renamed $moved $largest \
    [expr {$largest_cell eq "" ? "" : " ($largest_cell)"}]]
set faults {}
if {$changed > $max_changed} {
    lappend faults "too many changed cells"
}
if {$largest > $max_move} {
    lappend faults "a cell moved more than $max_move um"
}
if {[llength $removed] && $removals ne "removals"} {
    lappend faults "cells removed, first [lrange $removed 0 4]"
}
if {$start_die ne $final_die} {
    lappend faults "die area changed"
}
if {$start_grid ne $final_grid} {
    lappend faults "power grid changed"
}
if {[llength $faults]} {
    fail "[join $faults {, }]: $figure"
}
puts "PASS eco_change: $figure, die and power grid unchanged"
exit 0
