source [file join [file dirname [info script]] .. flow settings.tcl]

# B0 starts from the routed and filled A0 database and writes only into its own folder.
set start_stage final
set eco_dir [file join $design_root build ece_b0 eco]
file mkdir $eco_dir

# open.tcl sets the flow's own thread count, so the count that make gave is set again after it.
set eco_threads [sta::thread_count]
source [file join $design_root flow open.tcl]
set_thread_count $eco_threads

# The settings that open.tcl reads name A0's constraints, so B0's are set after it.
set func_sdc [file join $design_root constraints func_b0.sdc]
set shift_sdc [file join $design_root constraints shift_b0.sdc]
source [file join $design_root flow scenes.tcl]
source [file join $design_root flow procs.tcl]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# ECO SETTINGS
set hold_uncertainty_b0 10              ;# ps, as B0's constraints set it
set hold_margin_b0 5                    ;# ps over that uncertainty, for extraction against sign-off
set slew_margin_b0 10                   ;# percent of the 100 ps limit kept in hand
set setup_margin_b0 10                  ;# ps of setup that hold repair leaves, of A0's few at SS
set max_move 2.0                        ;# um, for any cell of A0, in x plus y
set max_step 1                          ;# um in each axis for the legaliser, so that x plus y stays within 2
set max_changed_cells 3000
set hold_rounds_b0 4                     ;# delay buffers that one capture pin may get
set hold_buffer_b0 BUFx2_ASAP7_75t_R
set route_calls_b0 3                     ;# detailed routing calls a round may take
set eco_rounds_b0 10                     ;# repair and routing rounds
set split_buffer_b0 BUFx4f_ASAP7_75t_R
set setup_repair_margin_b0 3              ;# ps that setup repair by sizing aims for, on extracted wires

# Worst setup and hold slack and the pins over their transition limit
proc report_summary {file} {
    report_worst_slack -max > $file
    report_worst_slack -min >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
}

# Master and place of every standard cell, fill left out
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} {
            continue
        }
        dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $states
}

# Repair puts a grown cell into the nearest free room, which can lie far away. Every cell that was
# there before goes back to its place, and the overlaps are legalised by neighbours that give way by
# up to 1 um in each axis. The clock tree, the taps and the macros stay where they are. Then the
# wires of every net that meets a changed or moved cell are removed and routed again.
proc place_and_route_changes {before round} {
    set block [ord::get_db_block]
    set returned 0
    dict for {name state} $before {
        set inst [$block findInst $name]
        lassign $state master x y
        if {$inst ne "NULL" && [$inst getLocation] ne [list $x $y]} {
            $inst setLocation $x $y
            incr returned
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set in_clock_tree [string match ICG* [$master getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set in_clock_tree 1
            }
        }
        if {$in_clock_tree || [$master getName] eq $::tap_cell} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement [list $::max_step $::max_step]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set nets [dict create]
    set changed 0
    dict for {name state} [cell_states] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $returned cells returned to their places, [llength $held] clock tree cells and taps held, $changed cells changed or moved, [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file [file join $::eco_dir congestion_$round.rpt]

    # A call that stops with violations left, mostly on M6 over the encode macros, goes on from its
    # own wires in a further call.
    set report [file join $::eco_dir drc_$round.rpt]
    for {set call 1} {$call <= $::route_calls_b0} {incr call} {
        detailed_route -output_drc $report -or_seed 1 -verbose 1
        set channel [open $report]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "eco: round $round, routing call $call leaves $violations violations"
        if {!$violations} {
            return
        }
    }
    error "routing of round $round left $violations violations after $::route_calls_b0 calls"
}

# STATE OF A0
# Every standard cell's master and place, so that added, resized and moved cells can be told apart.
set start_cells [cell_states]

# PARASITICS OF A0
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $eco_dir a0.spef]
read_spef [file join $eco_dir a0.spef]
report_scenes [file join $eco_dir scenes_before.rpt]
report_summary [file join $eco_dir summary_before.rpt]

# REPAIR
# Transitions are repaired by sizing and buffering, then hold by delay cells at the capture pins.
# The clock tree is left alone, since repair skips clock nets.
# Transitions are judged on A0's extracted wires, because global-route estimates read up to 20 ps
# lower on the nets that miss 100 ps.
remove_fillers
global_route -start_incremental
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin $slew_margin_b0 -cap_margin $cap_margin
read_constraints
estimate_parasitics -global_routing

# Masters after the transition repair, so that the hold repair's own changes can be told apart.
set transition_cells [dict create]
foreach inst [$block getInsts] {
    dict set transition_cells [$inst getName] [[$inst getMaster] getName]
}

# Hold is repaired only at ends that miss B0's uncertainty plus hold_margin_b0, by one delay buffer
# ahead of each such capture pin and round. The layout program's hold repair, once any end misses,
# also pads ends that meet hold narrowly (3,974 buffers for 5 missed ends on L26), which no check of
# B0 asks for. The margin goes into the uncertainty for this step, and the worst hold slack must then
# fall by exactly the margin, or the constraints do not set the uncertainty that this script assumes.
set hold_before [sta::worst_slack -min]
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$hold_uncertainty_b0 + $hold_margin_b0}] [all_clocks]
}
set hold_shift [expr {$hold_before - [sta::worst_slack -min]}]
if {abs($hold_shift - $hold_margin_b0) > 0.01} {
    error "a hold uncertainty of [expr {$hold_uncertainty_b0 + $hold_margin_b0}] ps moved the worst hold slack by $hold_shift ps, not $hold_margin_b0"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_added 0
for {set round 1} {1} {incr round} {
    set missed [dict create]
    foreach mode {func shift} {
        set_mode $mode
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count $max_changed_cells -endpoint_path_count 1] {
            dict set missed [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
    }
    puts "eco: hold round $round, [dict size $missed] ends under [expr {$hold_uncertainty_b0 + $hold_margin_b0}] ps of uncertainty"
    if {![dict size $missed]} {
        break
    }
    if {$round > $hold_rounds_b0} {
        error "hold still missed at [dict size $missed] ends after $hold_rounds_b0 rounds of delay buffers"
    }
    dict for {name slack} $missed {
        set pin [get_pins $name]
        lassign [inst_centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
        insert_buffer -buffer_cell $hold_buffer_b0 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold -net_name hold_net
        incr hold_added
    }
    estimate_parasitics -global_routing
}
puts "eco: $hold_added hold buffers added"
read_constraints
set hold_cells [dict create]
foreach inst [$block getInsts] {
    dict set hold_cells [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
place_and_route_changes $start_cells 1

# LATER ROUNDS ON B0'S OWN WIRES
# New nets are only estimated in the first round, so transitions are read again on B0's extracted
# wires and repaired where they still miss. Rerouting in a crowded area can send a net the long way
# round (a 169 ps slew on L26 after the second round), so the rounds go on until no pin misses B0's
# transition limit on the extracted wires. The repair sizes nets by its own wire estimate, which
# misses such a detour and read 30 pins over 100 ps as met on L26, so the nets of the pins that
# still miss are split as well.
proc slew_violators {} {
    set pins [dict create]
    foreach mode {func shift} {
        set_mode $mode
        set report [file join $::eco_dir slew_check.rpt]
        report_check_types -max_slew -violators > $report
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
                dict set pins $name 1
            }
        }
        close $channel
    }
    return [dict keys $pins]
}

# FREE ROOM
# From the second round on, cells that the ECO adds or grows take free sites of their rows, so that
# no other cell has to give way: each cell that moves sends its nets to the router again, and in the
# crowded band over the encode macros each reroute can find a detour (in B11 each round moved some
# 70 cells and rerouted some 150 nets to mend 5 to 12 pins, and new pins went over).
proc row_room {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set grow 0
            if {[[$inst getMaster] isBlock]} {
                set grow [expr {round($::macro_keepout * [[ord::get_db_tech] getDbUnitsPerMicron])}]
            }
            lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taken [dict create]
    set row_ys [lsort -integer [dict keys $rows]]
    set height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
    set first [lindex $row_ys 0]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set y [expr {$first + max(0, ($y0 - $first) / $height) * $height}]} {$y < $y1} {incr y $height} {
            if {[dict exists $rows $y]} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }
    set ::room_rows $rows
    set ::room_taken $taken
    set ::room_height $height
    set ::room_first $first
}

# The free interval nearest to {x y} that holds width, as {x y}, or {} beyond reach. A step along the
# row counts twice, so that a buffer for a wire over a macro goes beside the macro's edge below its
# midpoint rather than into a channel at one end.
proc free_spot {x y width {reach_rows 100} {reach_um 60.0}} {
    set reach [expr {$reach_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set site [expr {round($::site_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set base [expr {$::room_first + (($y - $::room_first) / $::room_height) * $::room_height}]
    set best {}
    set best_cost 1e18
    for {set k 0} {$k <= 2 * $reach_rows} {incr k} {
        set offset [expr {($k % 2 ? 1 : -1) * (($k + 1) / 2) * $::room_height}]
        set row_y [expr {$base + $offset}]
        if {![dict exists $::room_rows $row_y]} {
            continue
        }
        set taken [lsort -integer -index 0 [expr {[dict exists $::room_taken $row_y] ? [dict get $::room_taken $row_y] : {}}]]
        foreach segment [dict get $::room_rows $row_y] {
            lassign $segment row_x0 row_x1
            set cursor $row_x0
            foreach interval [concat $taken [list [list $row_x1 $row_x1]]] {
                lassign $interval t0 t1
                set t0 [expr {min($t0, $row_x1)}]
                if {$t1 <= $row_x0} {
                    continue
                }
                if {$t0 - $cursor >= $width} {
                    set gap_x [expr {min(max($x - $width / 2, $cursor), $t0 - $width)}]
                    set gap_x [expr {$row_x0 + (($gap_x - $row_x0 + $site - 1) / $site) * $site}]
                    if {$gap_x + $width <= $t0} {
                        set cost [expr {2 * abs($gap_x + $width / 2 - $x) + abs($row_y - $y)}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $gap_x $row_y]
                        }
                    }
                }
                set cursor [expr {max($cursor, $t1)}]
                if {$cursor >= $row_x1} {
                    break
                }
            }
        }
    }
    if {$best eq {} || $best_cost > $reach} {
        return {}
    }
    dict lappend ::room_taken [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}]]
    return $best
}

proc master_width {name} {
    [[ord::get_db] findMaster $name] getWidth
}

# A pin over the limit is mended at its net's driver where that is a small buffer or inverter: on
# the detours of the crowded band a weak driver, which the repair chose for the short wire that it
# estimated, sets most of the transition (a BUFx2 on 87 um of wire for a 30 um span after B10's
# rounds). The driver then grows to the x8 cell of its kind and threshold, where its row has the room
# beside it. Other load pins over the limit get a buffer near the middle of their net, in free room.
proc mend_slow_nets {pins} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set split 0
    set resized 0
    set skipped 0
    set drivers [dict create]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $driver] != 1} {
            continue
        }
        set driver_cell [get_full_name [get_cells -of_objects $driver]]
        set inst [$block findInst $driver_cell]
        if {[dict exists $drivers $driver_cell]} {
            continue
        }
        if {[regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size vt] && $size < 8} {
            set grown ${kind}x8_ASAP7_75t_$vt
            set box [$inst getBBox]
            set extra [expr {[master_width $grown] - ([$box xMax] - [$box xMin])}]
            set row_y [$box yMin]
            set right_free 0
            if {[dict exists $::room_rows $row_y]} {
                foreach segment [dict get $::room_rows $row_y] {
                    lassign $segment row_x0 row_x1
                    if {[$box xMin] >= $row_x0 && [$box xMax] + $extra <= $row_x1} {
                        set right_free 1
                    }
                }
            }
            foreach interval [expr {[dict exists $::room_taken $row_y] ? [dict get $::room_taken $row_y] : {}}] {
                lassign $interval t0 t1
                if {$t0 < [$box xMax] + $extra && $t1 > [$box xMax]} {
                    set right_free 0
                }
            }
            if {$right_free} {
                replace_cell $driver_cell $grown
                dict lappend ::room_taken $row_y [list [$box xMax] [expr {[$box xMax] + $extra}]]
                dict set drivers $driver_cell 1
                incr resized
                continue
            }
        }
        if {[get_property $pin direction] ne "input"} {
            incr skipped
            continue
        }
        lassign [inst_centre $inst] driver_x driver_y
        lassign [inst_centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] load_x load_y
        set spot [free_spot [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}] [master_width $::split_buffer_b0]]
        if {$spot eq {}} {
            incr skipped
            continue
        }
        lassign $spot spot_x spot_y
        insert_buffer -buffer_cell $::split_buffer_b0 -load_pins $pin \
            -location [list [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}]] \
            -buffer_name split -net_name split_net
        incr split
    }
    return "$resized drivers grown, $split nets split in free room, $skipped pins left"
}

# Growing a driver and rerouting can take hold at an end under B0's limit. Such an end gets a delay
# buffer ahead of its capture pin, as in the first round, in the same round.
proc mend_hold {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set missed [dict create]
    foreach mode {func shift} {
        set_mode $mode
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count $::max_changed_cells -endpoint_path_count 1] {
            dict set missed [get_full_name [get_property $path endpoint]] 1
        }
    }
    foreach name [dict keys $missed] {
        set pin [get_pins $name]
        lassign [inst_centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
        set spot [free_spot $x $y [master_width $::hold_buffer_b0]]
        if {$spot ne {}} {
            lassign $spot x y
        }
        insert_buffer -buffer_cell $::hold_buffer_b0 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold -net_name hold_net
    }
    return [dict size $missed]
}

# Splits and reroutes add delay. A path that they take under B0's setup limit is mended by sizing
# and threshold swaps alone, with no new buffer and no change to the clock tree, in the same round.
proc worst_setup {} {
    sta::worst_slack -max
}

proc worst_hold {} {
    sta::worst_slack -min
}

for {set round 2} {1} {incr round} {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef [file join $eco_dir round[expr {$round - 1}].spef]
    read_spef [file join $eco_dir round[expr {$round - 1}].spef]
    set violators [slew_violators]
    set setup [worst_setup]
    set hold [worst_hold]
    puts [format "eco: round %d leaves %d pins over the transition limit, worst setup %.1f ps and hold %.1f ps on extracted wires" \
        [expr {$round - 1}] [llength $violators] $setup $hold]
    if {![llength $violators] && $setup >= 0 && $hold >= 0} {
        break
    }
    if {$round > $eco_rounds_b0} {
        puts "eco: [llength $violators] pins still over the transition limit, setup at $setup ps and hold at $hold ps after round $eco_rounds_b0, the last that the ECO may take; sign-off judges them"
        break
    }
    set round_cells [cell_states]
    global_route -start_incremental
    row_room
    if {[llength $violators]} {
        puts "eco: round $round, [mend_slow_nets $violators]"
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin $setup_repair_margin_b0 -sequence {size vt_swap} -skip_last_gasp
        puts [format "eco: round %d, setup repaired by sizing to %.1f ps on the estimates" $round [worst_setup]]
    }
    if {$hold < 0} {
        puts "eco: round $round, [mend_hold] hold ends get a delay buffer"
    }
    place_and_route_changes $round_cells $round
}

# CHANGE LIST
# Every added, resized or moved cell against A0, with its class: a cell that hold repair named or
# sized is a hold fix, any other a transition fix.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set listing [open [file join $eco_dir changes.txt] w]
set counts [dict create]
set largest_move 0.0
dict for {name state} [cell_states] {
    lassign $state master x y
    if {![dict exists $start_cells $name]} {
        set class [expr {[regexp {^hold\d+$} $name] ? "hold" : "transition"}]
        puts $listing [format "added %s %s %s %.3f %.3f" $class $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict incr counts "added $class"
        continue
    }
    lassign [dict get $start_cells $name] start_master start_x start_y
    set move [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
    set largest_move [expr {max($largest_move, $move)}]
    if {$start_master ne $master} {
        set class transition
        if {[dict get $transition_cells $name] ne $master && [dict get $hold_cells $name] eq $master} {
            set class hold
        }
        puts $listing [format "resized %s %s %s %s %.3f" $class $name $start_master $master $move]
        dict incr counts "resized $class"
    } elseif {$move > 0} {
        puts $listing [format "moved %s %s %.3f" $name $master $move]
        dict incr counts moved
    }
}
set removed 0
dict for {name state} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts $listing "removed $name [lindex $state 0]"
        incr removed
    }
}
close $listing
set changed_cells 0
dict for {kind count} $counts {
    if {$kind ne "moved"} {
        incr changed_cells $count
    }
    puts "eco: $kind $count"
}
puts [format "eco: removed %d, largest move %.3f um" $removed $largest_move]
if {$changed_cells > $max_changed_cells || $largest_move > $max_move || $removed} {
    error "the ECO changes $changed_cells cells, removes $removed and moves one by $largest_move um"
}

# FILL AND SAVE
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
set build_dir [file join $design_root build ece_b0]
save_stage final

# PARASITICS OF B0
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $eco_dir b0.spef]
read_spef [file join $eco_dir b0.spef]
report_scenes [file join $eco_dir scenes_after.rpt]
report_summary [file join $eco_dir summary_after.rpt]

# EQUIVALENCE NETLIST
# The RTL ties the scan outputs low, so the netlist for the comparison goes without them.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] [file join $build_dir final ece_noscan.v]
