# Bad ECO for the change check: the first logic cell of a layout moves 3 um to the east.
lassign $argv source copy
set input [open $source]
set output [open $copy w]
set done 0
set units 1000
while {[gets $input line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {!$done && [regexp {^(\s*-\s+\S+\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$} $line -> head master x tail]
        && ![string match FILLER* $master] && ![string match TAPCELL* $master]} {
        set line "$head[expr {$x + 3 * $units}]$tail"
        set done 1
    }
    puts $output $line
}
close $input
close $output
if {!$done} {
    puts "no logic cell to move in $source"
    exit 1
}
