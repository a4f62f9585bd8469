source [file join [file dirname [info script]] .. flow settings.tcl]

# One routed database (LAYOUT, with its parasitics in SPEF) under one mode's constraints (SDC) at
# one corner (CORNER), as sign-off times it: one corner and one mode a session, because the port
# budgets take the mean clock arrival of the corner that is loaded. One line goes to TABLE.
foreach name {LAYOUT SPEF SDC CORNER TABLE LABEL} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach name {LAYOUT SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
}

# LIBRARIES
set corner $::env(CORNER)
foreach lib [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] {
    read_liberty $lib
}

read_db $::env(LAYOUT)
source [file join $platform_dir setRC.tcl]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# FIGURES
# Setup and hold WNS over all path groups, and the pin with the worst slew against the limit.
proc worst_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $delay paths"
    }
    return [format %.1f [expr {1e12 * $worst}]]
}

with_output_to_variable text [list report_check_types -max_slew -no_line_splits]
if {![regexp -line {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((?:VIOLATED|MET)\)$} $text -> pin limit slew slack]} {
    error "no max slew line in the report"
}
set channel [open $::env(TABLE) a]
puts $channel [format "%-22s %-6s %9s %9s %9s %9s  %s" $::env(LABEL) $corner [worst_slack max] [worst_slack min] \
    $slew $limit $pin]
close $channel
