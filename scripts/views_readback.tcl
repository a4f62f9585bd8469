source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {reason} {
    puts "FAIL views_readback: $reason"
    exit 1
}

proc get_env_or_fail {name} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    return $::env($name)
}

set level [get_env_or_fail READBACK_LEVEL]
set step [get_env_or_fail READBACK_STEP]
set corner [string toupper [get_env_or_fail READBACK_CORNER]]
set corner_name [string tolower $corner]
set out_dir [get_env_or_fail READBACK_DIR]
set view_dir [file join $design_root build $level views]
set flat_table [file join $out_dir flat_$corner_name.tsv]
set clean_table [file join $out_dir clean_$corner_name.tsv]
set handoff_sdc [file join $view_dir ece_func.sdc]
file mkdir $out_dir

# PORT FIGURES
# Every figure counts from the clock edge at the block's clock pin, in ps. An input's setup figure is
# the latest arrival that meets setup and its hold figure the time until which it must stay; an
# output's are its latest and earliest clock-to-output. The path's own start arrival is taken off,
# so the figures do not depend on the port delays that a session sets.
proc ps {seconds} {
    format %.1f [expr {1e12 * $seconds}]
}

proc worst_path {direction port delay} {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# {setup hold setup_slack hold_slack}, with "-" where the port has no path
proc port_figures {port direction} {
    set figures {}
    foreach delay {max min} {
        set path [worst_path [expr {$direction eq "input" ? "from" : "to"}] $port $delay]
        if {$path eq ""} {
            lappend figures - -
            continue
        }
        if {$direction eq "output"} {
            set figure [$path data_arrival_time]
        } elseif {$delay eq "max"} {
            set figure [expr {[[[$path path] start_path] arrival] + [$path slack]}]
        } else {
            set figure [expr {[[[$path path] start_path] arrival] - [$path slack]}]
        }
        lappend figures [ps $figure] [ps [$path slack]]
    }
    lassign $figures setup setup_slack hold hold_slack
    list $setup $hold $setup_slack $hold_slack
}

proc write_table {path} {
    set channel [open $path.part w]
    foreach {name direction} [signal_ports] {
        puts $channel [join [concat [list $name $direction] [port_figures $name $direction]] "\t"]
    }
    close $channel
    file rename -force $path.part $path
}

# {port {direction figures...}} from a table of write_table
proc read_table {path} {
    set table [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [split $line "\t"]
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    return $table
}

# The hand-off SDC, less what names the block's inside: exceptions on its pins and the reference
# pins of the port budgets, so that every port delay counts from the clock edge at the block's pin.
# Its derates are kept, as the chip's own would be, because the view's clock-to-output arcs carry
# none.
proc read_handoff_sdc {} {
    set channel [open $::handoff_sdc]
    set text [read $channel]
    close $channel
    set kept {create_clock set_propagated_clock set_clock_uncertainty set_case_analysis set_driving_cell
        set_load set_input_transition set_input_delay set_output_delay set_timing_derate}
    set command ""
    set taken 0
    set dropped 0
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {![regexp {^\s*(\S+)} $command -> name] || [string index $name 0] eq "#"} {
            set command ""
            continue
        }
        regsub -all {\-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]} $command {} command
        if {$name in $kept && ![regexp {get_pins|get_cells|get_nets|all_registers} $command]} {
            eval $command
            incr taken
        } else {
            incr dropped
        }
        set command ""
    }
    puts "views_readback: $taken commands of [file tail $::handoff_sdc] applied, $dropped left out"
}

# Interface of a port: its name up to the second underscore, without the bit index
proc port_group {name} {
    regsub {\[\d+\]$} $name {} base
    join [lrange [split $base _] 0 1] _
}

proc signal_ports {} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]] || $name in {VDD VSS}} {
            continue
        }
        lappend ports $name [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    }
    return $ports
}

# LIBRARIES
# One corner a session, for the block's view as for the flat layout.
foreach lib $slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $lib]} {
        fail "no library [file tail $lib] for corner $corner"
    }
    read_liberty $lib
}

# FLAT TIMING
# The routed layout with its parasitics, one corner a session: under the level's own constraints
# for the slacks that sign-off reads, and under the hand-off SDC for the figures that the views
# must give.
if {$step in {flat clean}} {
    set layout [file join $design_root build $level final ece.odb]
    set spef [file join $view_dir ece_${corner_name}.spef]
    set constraints [expr {$step eq "flat" ? [get_env_or_fail READBACK_CONSTRAINTS] : $handoff_sdc}]
    foreach file [list $layout $spef $constraints] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_db $layout
    source [file join $platform_dir setRC.tcl]
    read_spef $spef
    set ::clock_tree_built 1
    if {$step eq "flat"} {
        read_sdc $constraints
    } else {
        read_handoff_sdc
    }
    read_spef $spef
    write_table [expr {$step eq "flat" ? $flat_table : $clean_table}]
    puts "views_readback: $step timing of $level at $corner written"
    exit 0
}

if {$step ne "views"} {
    fail "unknown step $step"
}

# BLOCK FROM ITS VIEWS
# The abstract and the functional Liberty view at this corner, one instance in a wrapper whose ports
# carry the block's names.
set abstract [file join $view_dir ece.lef]
set model [file join $view_dir ece_func_${corner_name}.lib]
foreach file [list $abstract $model $handoff_sdc $flat_table $clean_table] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $abstract]] {
    read_lef $lef
}
read_liberty $model

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    fail "no $design_top in $abstract"
}
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        if {[dict exists $buses $base]} {
            lassign [dict get $buses $base] direction low high
            set low [expr {min($low, $index)}]
            set high [expr {max($high, $index)}]
        } else {
            set low $index
            set high $index
        }
        dict set buses $base [list $direction $low $high]
    } else {
        dict set buses $name [list $direction {} {}]
    }
}

set wrapper [file join $out_dir wrapper_$corner_name.v]
set channel [open $wrapper w]
puts $channel "module ${design_top}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
    lassign $port direction low high
    puts $channel [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
set connections [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }]
puts $channel "  $design_top u_$design_top ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design_top}_wrapper

# CONSTRAINTS
read_handoff_sdc

# COMPARISON
# The views' slacks are the flat ones moved by what the views give differently from the layout
# under the same constraints, since the budgets count from a clock pin inside the block.
set flat [read_table $flat_table]
set clean [read_table $clean_table]

# Keeps the lesser (or with -max the greater) of a figure in the group's row; "-" counts as none.
proc keep_worst {row_var key value {side -min}} {
    upvar 1 $row_var row
    if {$value eq "-"} {
        return
    }
    if {![dict exists $row $key]} {
        dict set row $key $value
    } elseif {($side eq "-min" && $value < [dict get $row $key]) || ($side eq "-max" && $value > [dict get $row $key])} {
        dict set row $key $value
    }
}

proc moved {slack figure reference sign} {
    if {"-" in [list $slack $figure $reference]} {
        return -
    }
    format %.1f [expr {$slack + $sign * ($figure - $reference)}]
}

set listing [file join $out_dir ports_$corner_name.tsv]
set channel [open $listing.part w]
puts $channel [join {port direction setup_flat setup_views hold_flat hold_views setup_slack_flat setup_slack_views
    hold_slack_flat hold_slack_views} "\t"]
set groups [dict create]
set one_reading {}
foreach {name direction} [signal_ports] {
    if {![dict exists $flat $name] || ![dict exists $clean $name]} {
        lappend one_reading $name
        continue
    }
    lassign [lrange [dict get $flat $name] 3 4] flat_setup_slack flat_hold_slack
    lassign [lrange [dict get $clean $name] 1 2] flat_setup flat_hold
    lassign [port_figures $name $direction] views_setup views_hold
    if {($flat_setup eq "-") != ($views_setup eq "-") || ($flat_hold eq "-") != ($views_hold eq "-")} {
        lappend one_reading $name
    }
    if {$direction eq "input"} {
        set views_setup_slack [moved $flat_setup_slack $views_setup $flat_setup 1]
        set views_hold_slack [moved $flat_hold_slack $views_hold $flat_hold -1]
    } else {
        set views_setup_slack [moved $flat_setup_slack $views_setup $flat_setup -1]
        set views_hold_slack [moved $flat_hold_slack $views_hold $flat_hold 1]
    }
    puts $channel [join [list $name $direction $flat_setup $views_setup $flat_hold $views_hold \
        $flat_setup_slack $views_setup_slack $flat_hold_slack $views_hold_slack] "\t"]

    # An input's worst setup figure is its least and its worst hold figure its greatest; an
    # output's worst late clock-to-output is its greatest and its worst early one its least.
    set key [list [port_group $name] $direction]
    set row [expr {[dict exists $groups $key] ? [dict get $groups $key] : [dict create ports 0]}]
    dict incr row ports
    set late_side [expr {$direction eq "input" ? "-min" : "-max"}]
    set early_side [expr {$direction eq "input" ? "-max" : "-min"}]
    keep_worst row setup_flat $flat_setup $late_side
    keep_worst row setup_views $views_setup $late_side
    keep_worst row hold_flat $flat_hold $early_side
    keep_worst row hold_views $views_hold $early_side
    keep_worst row setup_slack_flat $flat_setup_slack
    keep_worst row setup_slack_views $views_setup_slack
    keep_worst row hold_slack_flat $flat_hold_slack
    keep_worst row hold_slack_views $views_hold_slack
    if {$flat_setup ne "-" && $views_setup ne "-"} {
        keep_worst row setup_gap [format %.1f [expr {abs($views_setup - $flat_setup)}]] -max
    }
    if {$flat_hold ne "-" && $views_hold ne "-"} {
        keep_worst row hold_gap [format %.1f [expr {abs($views_hold - $flat_hold)}]] -max
    }
    dict set groups $key $row
}
close $channel
file rename -force $listing.part $listing

set columns {setup_flat setup_views hold_flat hold_views setup_slack_flat setup_slack_views hold_slack_flat
    hold_slack_views setup_gap hold_gap}
set summary [file join $out_dir summary_$corner_name.txt]
set channel [open $summary.part w]
puts $channel [format "%-7s %-6s %-10s %-6s %5s %s" level corner group dir ports \
    [join [lmap column $columns { format %9s [string map {_flat _f _views _v _slack _sl} $column] }] " "]]
dict for {key row} $groups {
    lassign $key group direction
    set values [lmap column $columns { format %9s [expr {[dict exists $row $column] ? [dict get $row $column] : "-"}] }]
    puts $channel [format "%-7s %-6s %-10s %-6s %5d %s" $level $corner $group $direction [dict get $row ports] \
        [join $values " "]]
}
if {[llength $one_reading]} {
    puts $channel "$level $corner: [llength $one_reading] ports timed in one reading only: [lrange $one_reading 0 9]"
}
close $channel
file rename -force $summary.part $summary
puts "views_readback: $level at $corner, [dict size $groups] port groups compared, [llength $one_reading] ports in one reading only"
exit 0
