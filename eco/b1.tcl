source [file join [file dirname [info script]] .. flow settings.tcl]

# B1 starts from B0's routed and filled database and writes only into its own folder.
set eco_dir [file join $design_root build ece_b1 eco]
file mkdir $eco_dir
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $design_root build ece_b0 final ece.odb]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

# B1 is timed under B0's constraints, which hold the same limits.
set func_sdc [file join $design_root constraints func_b0.sdc]
set shift_sdc [file join $design_root constraints shift_b0.sdc]
source [file join $design_root flow scenes.tcl]
source [file join $design_root flow procs.tcl]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# B0'S PROCEDURES
# Room finding, repair and rerouting are those of the B0 ECO, and the supply check that of the flow.
# Only the procedures of those scripts are defined here; none of their other commands runs.
proc define_procedures {path} {
    set channel [open $path]
    set command ""
    foreach line [split [read $channel] \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^proc } $command]} {
            uplevel #0 $command
        }
        set command ""
    }
    close $channel
}
define_procedures [file join $design_root flow open.tcl]
define_procedures [file join $design_root eco b0.tcl]

# ECO SETTINGS
set setup_repair_margin_b0 3
set hold_uncertainty_b1 10              ;# ps, as B0's constraints set it
set hold_margin_b1 3                    ;# ps over that uncertainty that the new ends keep
set hold_step_b1 12.0                   ;# ps of hold that one delay buffer gives at FF
set hold_margin_change_b1 5             ;# ps more that the changed ends keep, since sign-off read the ring to core ends of
                                        ;# the read word 6 ps lower than these sessions in shift mode (run WE6)
set slew_margin_b1 10                   ;# percent of the 100 ps limit kept in hand on estimates
set max_move 2.0
set max_step 1
set max_changed_cells 1500
set hold_buffer_b0 BUFx2_ASAP7_75t_R
set split_buffer_b0 BUFx4f_ASAP7_75t_R
set route_calls_b0 3
set eco_rounds_b1 8
set sinks_per_leaf 10                   ;# new flops that one leaf net may take
set leaf_hold_floor 3.0                 ;# ps of hold slack, beyond B0's uncertainty, that a leaf's registers keep
set leaf_hold_goal 10.0                 ;# ps of such slack under which a leaf costs more
set leaf_hold_weight 2.0                ;# um of distance that one ps under the goal costs
set leaf_load_weight 1.0                ;# um of distance that one new sink on a leaf costs
set leaf_skew_weight 2.0                ;# um of distance that one ps of clock arrival away from the unit's first leaf costs
set scan_inverter INVx2_ASAP7_75t_R

# STATE OF B0
set start_cells [cell_states]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $eco_dir b0.spef]
read_spef [file join $eco_dir b0.spef]
report_scenes [file join $eco_dir scenes_before.rpt]
report_summary [file join $eco_dir summary_before.rpt]
report_port_spread [file join $eco_dir port_spread_before.rpt]
set port_register_names [port_registers]

# CHANGE LIST
# Written by eco/b1_patch.py from the synthesis of the patched RTL. References name the net on an
# existing pin (pin:), on an input port (port:), on a register's data input as B0 has it (d:), or a
# net of the change (net:).
set listing [file join $design_root build ece_b1 eco patch.txt]
set channel [open $listing]
set records {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend records [split $line \t]
}
close $channel

# The database stores a register's brackets escaped, as the netlist and DEF write them.
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc existing_pin {reference} {
    set split [string last / $reference]
    set name [string range $reference 0 [expr {$split - 1}]]
    set pin [string range $reference [expr {$split + 1}] end]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the change list names $name, which B0 does not have"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    return $iterm
}

# An input port's own net feeds only its port buffer, so new loads go on the buffer's output.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

set new_nets [dict create]
set touched_nets [dict create]
proc change_net {reference} {
    lassign [split $reference :] kind name
    set name [string range $reference [expr {[string first : $reference] + 1}] end]
    switch -- $kind {
        pin { set net [[existing_pin $name] getNet] }
        port { set net [port_net $name] }
        d { set net [dict get $::data_nets $name] }
        net {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block "b1_net_[dict size $::new_nets]"]
            }
            set net [dict get $::new_nets $name]
        }
        default { error "unknown reference $reference" }
    }
    if {$net eq "NULL"} {
        error "$reference has no net"
    }
    dict set ::touched_nets [$net getName] $net
    return $net
}

# B0's data nets of the registers whose next state the selection module wraps
set data_nets [dict create]
foreach record $records {
    foreach field [lrange $record 3 end] {
        if {[string match *=d:* $field]} {
            set name [string range $field [expr {[string first d: $field] + 2}] end]
            dict set data_nets $name [[existing_pin $name/D] getNet]
        }
    }
}

# EDITS
# Renamed registers keep their cell and place, and take their new names first, since the change list
# uses them. New registers are the scan twins of the synthesized flops, and get their clock, scan
# enable and scan path below.
set renamed [dict create]
foreach record $records {
    if {[lindex $record 0] eq "rename"} {
        lassign $record kind old new
        set inst [$block findInst $old]
        if {$inst eq "NULL"} {
            error "no register $old to rename"
        }
        set new [odb_name $new]
        $inst rename $new
        dict set renamed $new [odb_name $old]
    }
}
set function_cells {}
set new_registers {}
foreach record $records {
    set kind [lindex $record 0]
    switch -- $kind {
        rename {
        }
        cell - register {
            if {$kind eq "cell"} {
                lassign $record kind name master
                set pins [lrange $record 3 end]
            } else {
                lassign $record kind name master clock
                set pins [lrange $record 4 end]
                if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
                    error "no scan twin for $master of $name"
                }
                set master SDFHx${drive}_ASAP7_75t_$vt
            }
            set cell_master [[ord::get_db] findMaster $master]
            if {$cell_master eq "NULL"} {
                error "no master $master"
            }
            set inst [odb::dbInst_create $block $cell_master [odb_name $name]]
            foreach field $pins {
                set split [string first = $field]
                set pin [string range $field 0 [expr {$split - 1}]]
                [$inst findITerm $pin] connect [change_net [string range $field [expr {$split + 1}] end]]
            }
            if {$kind eq "cell"} {
                lappend function_cells $inst
            } else {
                lappend new_registers [list $inst $clock]
            }
        }
        drive {
            lassign $record kind name pin reference
            set iterm [existing_pin $name/$pin]
            dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
            $iterm connect [change_net $reference]
        }
        default {
            error "unknown change $kind"
        }
    }
}
puts "eco: [llength $function_cells] logic cells and [llength $new_registers] registers added, [dict size $renamed] registers renamed"

# The renamed registers keep their B0 state under the new name.
dict for {new old} $renamed {
    dict set start_cells $new [dict get $start_cells $old]
    dict unset start_cells $old
}

# LOGIC LEFT WITHOUT LOADS
# Cells of B0 whose every output lost its loads are removed, back from the nets that the edits
# changed. Registers, clock cells, macros and port buffers are never removed.
set removed_cells {}
set queue [dict keys $touched_nets]
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "NULL"} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|fake)} $master] || ![dict exists $start_cells [$driver getName]]} {
        continue
    }
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    set outputs_loaded 1
                }
            }
        }
    }
    if {$outputs_loaded} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed_cells [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        dict set touched_nets [$input getName] $input
        lappend queue [$input getName]
    }
}
puts "eco: [llength $removed_cells] cells of B0 removed, left without loads"

# The data pins of the new registers and of the registers whose logic the change gave anew
set change_end_names [dict create]
foreach record $records {
    if {[lindex $record 0] in {register drive}} {
        dict set change_end_names [odb_name [lindex $record 1]] 1
    }
}

# PLACEMENT
# New cells take the nearest free room of their rows at the places found below, so that no cell of
# B0 gives way.
set new_cells [concat $function_cells [lmap entry $new_registers { lindex $entry 0 }]]
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend moving [$other_inst getName]
            } elseif {[$other_inst isPlaced]} {
                lappend fixed [inst_centre $other_inst]
            }
        }
    }
    dict set anchors $name $fixed
    dict set neighbours $name $moving
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
foreach inst $new_cells {
    set fixed [dict get $anchors [$inst getName]]
    if {[llength $fixed]} {
        dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}[lmap p $fixed { lindex $p 0 }]] / double([llength $fixed])}] \
            [expr {[tcl::mathop::+ {*}[lmap p $fixed { lindex $p 1 }]] / double([llength $fixed])}]]
    } else {
        dict set places [$inst getName] $centre
    }
}

# A new register goes to the middle of the cells of B0 in its fan-in, found through the new logic,
# so that each count sits beside its events and its unit's clock leaves, and its outputs travel to
# the read word.
proc fan_in_anchors {inst} {
    set points {}
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {SI SE}} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set driver_inst [$driver getInst]
                if {[dict exists $seen [$driver_inst getName]]} {
                    continue
                }
                dict set seen [$driver_inst getName] 1
                if {[dict exists $::is_new [$driver_inst getName]]} {
                    lappend queue $driver_inst
                } else {
                    lappend points [inst_centre $driver_inst]
                }
            }
        }
    }
    return $points
}
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
set register_names [dict create]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    set points [fan_in_anchors $inst]
    if {![llength $points]} {
        error "[$inst getName] has no cell of B0 in its fan-in"
    }
    dict set places [$inst getName] [list [median [lmap p $points { lindex $p 0 }]] [median [lmap p $points { lindex $p 1 }]]]
    dict set register_names [$inst getName] 1
}
remove_fillers
row_room

# Names in the database keep their brackets escaped, as STA reads them
proc sta_pin {inst pin} {
    get_pins [$inst getName]/$pin
}

# CLOCK
# Every new register hangs on a leaf net of the gate that clocks its unit in the patched synthesis.
# The gate is enabled in every cycle in which the register's event changes it. A leaf qualifies when
# it clocks no port register, has taken fewer than sinks_per_leaf new ones, and its registers keep
# at least leaf_hold_floor of hold slack, since the added load delays them. The leaf with the lowest
# cost of distance from the register's place in the data flow, new load, hold slack under
# leaf_hold_goal and clock arrival away from the first leaf of the same gate takes the register, which then goes into the free room nearest to the leaf's sinks,
# so that the leaf gains a short stub and the data wires take the distance.
proc leaf_nets {gate} {
    set leaves [dict create]
    foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaves [[$iterm getNet] getName] [$iterm getInst]
        }
    }
    return $leaves
}
set port_register_set [dict create]
foreach name $port_register_names {
    dict set port_register_set $name 1
}
set leaf_load [dict create]
set leaf_report [open [file join $eco_dir clock_leaves.txt] w]
puts $leaf_report "# register leaf_net sinks_before distance_um worst_hold_ps"
foreach entry $new_registers {
    lassign $entry inst clock
    lassign [split $clock :] kind gate_name
    if {$kind ne "gate"} {
        error "[$inst getName] is clocked from $clock, not from a unit's gate"
    }
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "no clock gate $gate_name"
    }
    if {![info exists leaves_of($gate_name)]} {
        set leaves_of($gate_name) [leaf_nets $gate]
        set_mode func
        dict for {net_name sinks} $leaves_of($gate_name) {
            set ports 0
            set worst 1e9
            set sum_x 0
            set sum_y 0
            foreach sink $sinks {
                if {[dict exists $port_register_set [$sink getName]]} {
                    incr ports
                }
                set slack [get_property [sta_pin $sink D] slack_min]
                if {$slack ne "INF"} {
                    set worst [expr {min($worst, $slack)}]
                }
                lassign [inst_centre $sink] x y
                incr sum_x $x
                incr sum_y $y
            }
            set latency [clock_arrival [sta_pin [lindex $sinks 0] CLK] core_clk func_ss]
            set leaf_info($net_name) [list $ports $worst [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] [llength $sinks] $latency]
            puts $leaf_report [format "# leaf %s of %s: %d sinks, %d port registers, worst hold %.1f ps, at %.1f %.1f um" $net_name $gate_name \
                [llength $sinks] $ports $worst [expr {$sum_x / [llength $sinks] / double($dbu)}] [expr {$sum_y / [llength $sinks] / double($dbu)}]]
        }
    }
    lassign [dict get $places [$inst getName]] x y
    set best ""
    set best_score 1e18
    dict for {net_name sinks} $leaves_of($gate_name) {
        lassign $leaf_info($net_name) ports worst leaf_x leaf_y count latency
        set added [expr {[dict exists $leaf_load $net_name] ? [dict get $leaf_load $net_name] : 0}]
        if {$ports || $worst < $leaf_hold_floor || $added >= $sinks_per_leaf} {
            continue
        }
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        set skew [expr {[info exists unit_latency($gate_name)] ? abs($latency - $unit_latency($gate_name)) : 0.0}]
        set score [expr {$distance + $leaf_load_weight * $added + $leaf_hold_weight * max(0.0, $leaf_hold_goal - $worst) \
            + $leaf_skew_weight * $skew}]
        if {$score < $best_score} {
            set best $net_name
            set best_distance $distance
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "no leaf net of $gate_name qualifies for [$inst getName]"
    }
    set net [$block findNet $best]
    [$inst findITerm CLK] connect $net
    lassign $leaf_info($best) ports worst leaf_x leaf_y count latency
    if {![info exists unit_latency($gate_name)]} {
        set unit_latency($gate_name) $latency
    }
    set spot [free_spot $leaf_x $leaf_y [[$inst getMaster] getWidth]]
    if {$spot eq {}} {
        error "no free room near the sinks of $best for [$inst getName]"
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    dict set places [$inst getName] $spot
    dict incr leaf_load $best
    dict set touched_nets $best $net
    lassign $leaf_info($best) ports worst leaf_x leaf_y count
    puts $leaf_report [format "%s %s %d %.1f %.1f" [$inst getName] $best $count $best_distance $worst]
}
close $leaf_report
puts "eco: [llength $new_registers] registers hung on [dict size $leaf_load] leaf nets"

# Logic goes beside the registers that it feeds: each cell to the middle of the data pins that it
# reaches through the new logic. The long wires then run from register outputs, where repair
# buffers them, and each count's own logic stays with its register.
proc endpoint_points {inst} {
    set points {}
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {![$load isInputSignal] || [dict exists $seen [$load_inst getName]]} {
                    continue
                }
                dict set seen [$load_inst getName] 1
                if {[dict exists $::is_new [$load_inst getName]] && ![dict exists $::register_names [$load_inst getName]]} {
                    lappend queue $load_inst
                } elseif {[$load_inst isPlaced]} {
                    lappend points [inst_centre $load_inst]
                }
            }
        }
    }
    return $points
}
foreach inst $function_cells {
    set points [endpoint_points $inst]
    if {[llength $points]} {
        dict set places [$inst getName] [list [median [lmap p $points { lindex $p 0 }]] [median [lmap p $points { lindex $p 1 }]]]
    }
}
foreach inst $function_cells {
    lassign [dict get $places [$inst getName]] x y
    set spot [free_spot [expr {round($x)}] [expr {round($y)}] [[$inst getMaster] getWidth]]
    if {$spot eq {}} {
        error "no free room within reach of [$inst getName] at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
}
global_connect

# LOADS ON BUFFERED NETS
# Where B0 drives a register output or a port through a tree of buffers, a new load goes on the net
# of that tree whose driver is nearest to it, not on the root, so that the root keeps its wire and
# its slew. Only B0's buffers make the tree, since a new buffer on the same net drives new logic.
proc buffered_copies {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![dict exists $::is_new [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}
proc net_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}
set change_net_names [dict create]
dict for {reference net} $new_nets {
    dict set change_net_names [$net getName] 1
}
set rehung 0
foreach inst $new_cells {
    lassign [inst_centre $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SI SE} || [dict exists $change_net_names [$net getName]]} {
            continue
        }
        set copies [buffered_copies $net]
        if {[llength $copies] == 1} {
            continue
        }
        set best $net
        set best_distance 1e18
        foreach copy $copies {
            set centre [net_driver_centre $copy]
            if {$centre eq {}} {
                continue
            }
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched_nets [$best getName] $best
            incr rehung
        }
    }
}
puts "eco: $rehung new loads moved onto the buffered copies of their nets"


# SCAN
# The new registers take the scan enable of their nearest scan flop, and join chains 0 to 14 so that
# those stay within one flop of each other. The new registers go to the chains in order from west to
# east, as the chains take the stripes of the core, and each chain's share goes in as one run before
# the chain flop nearest to it. SDFH inverts, so a run of odd length ends in an inverter and every
# chain keeps its polarity.
# The scan input reached from a net, through the port buffer, hold buffers and polarity inverters
# on the way
proc next_scan_input {net} {
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current depth]
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        if {$depth >= 16} {
            continue
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output [expr {$depth + 1}]
                }
            }
        }
    }
    return NULL
}
proc chain_flops {chain} {
    set flops {}
    set si [next_scan_input [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$si ne "NULL"} {
        set inst [$si getInst]
        lappend flops $inst
        set si [next_scan_input [[$inst findITerm QN] getNet]]
    }
    return $flops
}
# The scan enable of a new register comes from the nearest scan flop of B0, whose branch of the
# scan enable tree then takes it; the net joins the nets that repair may buffer.
set scan_flop_places {}
foreach flop_inst [$block getInsts] {
    if {[string match SDFH* [[$flop_inst getMaster] getName]] && [dict exists $start_cells [$flop_inst getName]]} {
        lappend scan_flop_places [list $flop_inst {*}[inst_centre $flop_inst]]
    }
}
proc nearest_scan_flop {inst} {
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance 1e18
    foreach entry $::scan_flop_places {
        lassign $entry flop flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}
set scan_chains_core [expr {$scan_chains - 1}]
set lengths {}
set chain_members {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set flops [chain_flops $chain]
    lappend chain_members $flops
    lappend lengths [llength $flops]
}
# B0's chains, as the A0 flow stitched them
set stitched [open [file join $design_root build ece place scan_chains.txt]]
set listed [dict create]
foreach line [split [read $stitched] \n] {
    if {[regexp {^(\d+) \d+ } $line -> chain]} {
        dict incr listed $chain
    }
}
close $stitched
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    if {[dict get $listed $chain] != [lindex $lengths $chain]} {
        error "chain $chain holds [lindex $lengths $chain] flops, and A0's listing [dict get $listed $chain]"
    }
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_registers]}]
set base [expr {$total / $scan_chains_core}]
set extra [expr {$total % $scan_chains_core}]
set order [lsort -integer -decreasing -indices $lengths]
set shares [lrepeat $scan_chains_core 0]
foreach chain $order {
    set wanted [expr {$base + ($extra > 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    if {$wanted < [lindex $lengths $chain]} {
        error "chain $chain already holds [lindex $lengths $chain] flops, more than the $wanted that balance asks"
    }
    lset shares $chain [expr {$wanted - [lindex $lengths $chain]}]
}
set by_x [lsort -integer -index 1 [lmap entry $new_registers { list [lindex $entry 0] [lindex [inst_centre [lindex $entry 0]] 0] }]]
set scan_enable_nets [dict create]
set scan_cells {}
set start 0
set scan_report [open [file join $eco_dir scan_runs.txt] w]
puts $scan_report "# chain length_before added inverter before_flop"
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set count [lindex $shares $chain]
    if {!$count} {
        continue
    }
    set run [lmap entry [lrange $by_x $start [expr {$start + $count - 1}]] { lindex $entry 0 }]
    incr start $count
    set sum_x 0
    set sum_y 0
    foreach inst $run {
        lassign [inst_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set run_x [expr {$sum_x / $count}]
    set run_y [expr {$sum_y / $count}]
    set flops [lindex $chain_members $chain]
    set best ""
    set best_distance 1e18
    foreach flop $flops {
        lassign [inst_centre $flop] x y
        set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }

    # The run is ordered from the flop before the insertion point, nearest first.
    set ordered {}
    set left $run
    lassign [inst_centre $best] x y
    while {[llength $left]} {
        set pick 0
        set pick_distance 1e18
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [inst_centre [lindex $left $index]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $pick_distance} {
                set pick $index
                set pick_distance $distance
            }
        }
        set inst [lindex $left $pick]
        lappend ordered $inst
        set left [lreplace $left $pick $pick]
        lassign [inst_centre $inst] x y
    }

    set si [$best findITerm SI]
    set previous [$si getNet]
    $si disconnect
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set enable [[nearest_scan_flop $inst] findITerm SE]
        [$inst findITerm SE] connect [$enable getNet]
        dict set touched_nets [[$enable getNet] getName] [$enable getNet]
    }
    set inverter ""
    if {$count % 2} {
        set flip [odb::dbInst_create $block [[ord::get_db] findMaster $scan_inverter] "b1_scan_inverter_$chain"]
        [$flip findITerm A] connect $previous
        set previous [odb::dbNet_create $block "b1_scan_inverted_$chain"]
        [$flip findITerm Y] connect $previous
        lassign [inst_centre [lindex $ordered end]] x y
        set spot [free_spot $x $y [[$flip getMaster] getWidth]]
        if {$spot eq {}} {
            error "no free room for the scan inverter of chain $chain"
        }
        $flip setLocation {*}$spot
        $flip setPlacementStatus PLACED
        lappend scan_cells $flip
        set inverter [$flip getName]
    }
    $si connect $previous
    dict set touched_nets [$previous getName] $previous
    puts $scan_report "$chain [lindex $lengths $chain] $count $inverter [$best getName]"
}
close $scan_report
if {$start != [llength $new_registers]} {
    error "the chains took $start of [llength $new_registers] new registers"
}
global_connect

# The listing of every chain, as the scan shift check reads it
set listing [open [file join $eco_dir scan_chains.txt] w]
puts $listing "# chain position flop"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position 0
    foreach inst [chain_flops $chain] {
        puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $listing

# LONG WIRES OF THE CHANGE
# The counts cross the core to the read word, about 190 um from net_port and 90 um from host_port.
# Repair buffers those wires on the placement's estimates before routing, as B0's first round did;
# B0's cells and the nets that the change left alone are held, so that repair buffers only the
# change's own nets and does not size B0's drivers.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]] && ![dict exists $change_net_names [$net getName]] \
            && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin $slew_margin_b1 -cap_margin $cap_margin
read_constraints
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
write_db [file join $eco_dir edited.odb]

# ROUTING OF THE CHANGE
# The wires of every net that the change touched go, and the router takes them again with those of
# the placed cells.
global_route -start_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {name net} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set function_state [cell_states]
place_and_route_changes $start_cells 1

# An end that misses hold gets a chain of delay buffers ahead of its capture pin, one for each
# hold_step_b1 that it misses by and up to four in a round, in free room beside the pin. B0's repair
# gives one a round, which took the new ends of the change five rounds or more.
proc mend_hold_b1 {round} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set missed [dict create]
    foreach mode {func shift} {
        set_mode $mode
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count $::max_changed_cells -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $missed $name] || $slack < [dict get $missed $name]} {
                dict set missed $name $slack
            }
        }
    }
    foreach pin $::change_ends {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $::hold_margin_change_b1} {
            set name [get_full_name $pin]
            set short [expr {$slack - $::hold_margin_change_b1}]
            if {![dict exists $missed $name] || $short < [dict get $missed $name]} {
                dict set missed $name $short
            }
        }
    }
    set report [open [file join $::eco_dir hold_$round.txt] w]
    set added 0
    dict for {name slack} $missed {
        set count [expr {min(4, max(1, int(ceil(-$slack / $::hold_step_b1))))}]
        puts $report [format "%s %.1f ps, %d buffers" $name $slack $count]
        set pin [get_pins $name]
        lassign [inst_centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
        for {set index 0} {$index < $count} {incr index} {
            set spot [free_spot $x $y [master_width $::hold_buffer_b0]]
            if {$spot ne {}} {
                lassign $spot x y
            }
            insert_buffer -buffer_cell $::hold_buffer_b0 -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold -net_name hold_net
            incr added
        }
    }
    close $report
    return "[dict size $missed] ([incr added 0] buffers)"
}

set change_ends {}
foreach name [dict keys $change_end_names] {
    lappend change_ends {*}[get_pins -quiet $name/D]
}
if {[llength $change_ends] != [dict size $change_end_names]} {
    error "[llength $change_ends] data pins found for [dict size $change_end_names] changed ends"
}

# REPAIR
# As in B0's later rounds, on extracted wires: transitions by grown drivers and split nets, setup by
# sizing, and hold by a delay buffer ahead of each end that misses B0's uncertainty plus a margin,
# which is put into the uncertainty for the hold steps alone.
for {set round 2} {1} {incr round} {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef [file join $eco_dir round[expr {$round - 1}].spef]
    read_spef [file join $eco_dir round[expr {$round - 1}].spef]
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set violators [slew_violators]
    read_constraints
    set setup [worst_setup]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$hold_uncertainty_b1 + $hold_margin_b1}] [all_clocks]
    }
    set hold [worst_hold]
    foreach pin $change_ends {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF"} {
            set hold [expr {min($hold, $slack - $hold_margin_change_b1)}]
        }
    }
    report_checks -path_delay max -group_path_count 5 -format end > [file join $eco_dir round[expr {$round - 1}]_setup.rpt]
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> [file join $eco_dir round[expr {$round - 1}]_setup.rpt]
    puts [format "eco: round %d leaves %d pins over the transition limit, worst setup %.1f ps and hold %.1f ps (with the margin) on extracted wires" \
        [expr {$round - 1}] [llength $violators] $setup $hold]
    if {![llength $violators] && $setup >= 0 && $hold >= 0} {
        break
    }
    if {$round > $eco_rounds_b1} {
        puts "eco: [llength $violators] pins still over the transition limit, setup at $setup ps and hold at $hold ps after round $eco_rounds_b1; sign-off judges them"
        break
    }
    set round_cells [cell_states]
    global_route -start_incremental
    row_room
    if {[llength $violators]} {
        puts "eco: round $round, [mend_slow_nets $violators]"
    }
    read_constraints
    if {$setup < 0} {
        repair_timing -setup -setup_margin $setup_repair_margin_b0 -sequence {size vt_swap} -skip_last_gasp
        puts [format "eco: round %d, setup repaired by sizing to %.1f ps on the estimates" $round [worst_setup]]
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$hold_uncertainty_b1 + $hold_margin_b1}] [all_clocks]
    }
    if {$hold < 0} {
        puts "eco: round $round, [mend_hold_b1 $round] hold ends get delay buffers"
    }
    read_constraints
    place_and_route_changes $round_cells $round
}
read_constraints

# CHANGE LIST
# Each added, resized, moved or removed cell against B0, with its class: function (the change list
# and the logic that it left without loads), scan (polarity inverters), hold and transition.
set function_names [dict create]
foreach inst [concat $new_cells] {
    dict set function_names [$inst getName] 1
}
set scan_names [dict create]
foreach inst $scan_cells {
    dict set scan_names [$inst getName] 1
}
set listing [open [file join $eco_dir changes.txt] w]
set counts [dict create]
set largest_move 0.0
dict for {name state} [cell_states] {
    lassign $state master x y
    if {![dict exists $start_cells $name]} {
        if {[dict exists $function_names $name]} {
            set class function
        } elseif {[dict exists $scan_names $name]} {
            set class scan
        } elseif {[regexp {^hold\d+$} $name]} {
            set class hold
        } else {
            set class transition
        }
        puts $listing [format "added %s %s %s %.3f %.3f" $class $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict incr counts "added $class"
        continue
    }
    lassign [dict get $start_cells $name] start_master start_x start_y
    set move [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
    set largest_move [expr {max($largest_move, $move)}]
    if {$start_master ne $master} {
        set class [expr {[dict exists $function_state $name] && [lindex [dict get $function_state $name] 0] ne $master && [regexp {^hold\d+$} $name] ? "hold" : "transition"}]
        puts $listing [format "resized %s %s %s %s %.3f" $class $name $start_master $master $move]
        dict incr counts "resized $class"
    } elseif {$move > 0} {
        puts $listing [format "moved %s %s %.3f" $name $master $move]
        dict incr counts moved
    }
}
foreach entry $removed_cells {
    lassign $entry name master
    puts $listing "removed function $name $master"
    dict incr counts "removed function"
}
dict for {new old} $renamed {
    puts $listing "renamed function $old $new"
}
close $listing
set changed_cells 0
dict for {kind count} $counts {
    if {$kind ne "moved"} {
        incr changed_cells $count
    }
    puts "eco: $kind $count"
}
puts [format "eco: %d cells added, resized or removed, largest move %.3f um" $changed_cells $largest_move]
if {$changed_cells > $max_changed_cells || $largest_move > $max_move} {
    write_db [file join $eco_dir refused.odb]
    error "the ECO changes $changed_cells cells and moves one by $largest_move um"
}

# FILL AND SAVE
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
set build_dir [file join $design_root build ece_b1]
save_stage final

# PARASITICS OF B1
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $eco_dir b1.spef]
read_spef [file join $eco_dir b1.spef]
report_scenes [file join $eco_dir scenes_after.rpt]
report_summary [file join $eco_dir summary_after.rpt]
report_port_spread [file join $eco_dir port_spread_after.rpt]

# EQUIVALENCE NETLIST
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] [file join $build_dir final ece_noscan.v]
