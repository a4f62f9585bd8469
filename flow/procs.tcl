# CLOCK NETWORK
proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Input pins below a clock net, through buffers and inverters, with the nets passed on the way
proc clock_sinks {net {nets_var ""}} {
    if {$nets_var ne ""} {
        upvar 1 $nets_var seen
    }
    set seen [list $net]
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_buffer $inst]} {
                lappend sinks $iterm
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                    lappend seen [$out getNet]
                }
            }
        }
    }
    return $sinks
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the sinks of a net, in database units
proc sink_centre {net} {
    set sinks [clock_sinks $net]
    if {![llength $sinks]} {
        error "clock net [$net getName] has no sinks"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Late arrival of the rising clock edge at a pin in one scene, midway between early and late as
# the port budgets count it
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin in $scene"
    }
    expr {($early + $late) / 2}
}

proc clock_of_register {name} {
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    get_full_name $clocks
}

# Clocks, raw resets and the test pins that are constant in both modes
set non_functional_pins {^(core_clk|ring_clk|core_rst_n|ring_rst_n|test_mode|scan_en)$}

# Registers that a port reaches, as the port budgets see them. The scan inputs and outputs count
# in the functional mode too: each chain's first register has a setup check at its scan input,
# and its last drives a scan output in every mode. Sign-off counted them (run W5), and six such
# chain ends, left out of this list, sat up to 50.7 ps after the mean.
proc port_registers {} {
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] \
        $::non_functional_pins]
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    set registers {}
    foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
        if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
            dict set registers [get_full_name $cell] 1
        }
    }
    dict keys $registers
}

# Every n-th register of the design, to estimate each clock's mean arrival
proc sampled_registers {count} {
    set all {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
            lappend all [get_full_name $cell]
        }
    }
    set step [expr {max(1, [llength $all] / $count)}]
    set sample {}
    for {set index 0} {$index < [llength $all]} {incr index $step} {
        lappend sample [lindex $all $index]
    }
    return $sample
}

# {clock {scene mean}} over the sample
proc mean_arrivals {sample scenes} {
    set sums {}
    foreach name $sample {
        set clock [clock_of_register $name]
        if {$clock eq ""} {
            continue
        }
        foreach scene $scenes {
            dict lappend sums $clock $scene [clock_arrival $name/CLK $clock $scene]
        }
    }
    set means {}
    dict for {clock values} $sums {
        foreach scene $scenes {
            set times {}
            foreach {name time} $values {
                if {$name eq $scene} {
                    lappend times $time
                }
            }
            dict set means $clock $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $means
}

# Gate above each register, by name
proc gate_of_registers {} {
    set owner {}
    foreach gate [clock_gates] {
        foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
            dict set owner [[$iterm getInst] getName] $gate
        }
    }
    return $owner
}

# {register clock scene offset} for every port register, offset from its clock's mean
proc port_offsets {registers means scenes} {
    set offsets {}
    foreach name $registers {
        set clock [clock_of_register $name]
        if {$clock eq ""} {
            continue
        }
        foreach scene $scenes {
            set arrival [clock_arrival $name/CLK $clock $scene]
            lappend offsets [list $name $clock $scene [expr {$arrival - [dict get $means $clock $scene]}]]
        }
    }
    return $offsets
}

proc write_port_spread {file offsets owner pads} {
    set channel [open $file w]
    puts $channel [format "%-8s %-10s %-42s %9s %9s %9s %5s" clock scene gate registers earliest latest pads]
    set groups {}
    foreach item $offsets {
        lassign $item name clock scene offset
        set gate [expr {[dict exists $owner $name] ? [[dict get $owner $name] getName] : "(ungated)"}]
        dict lappend groups [list $clock $scene $gate] $offset
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key clock scene gate
        set values [dict get $groups $key]
        set count [expr {[dict exists $pads $gate] ? [dict get $pads $gate] : 0}]
        puts $channel [format "%-8s %-10s %-42s %9d %9.1f %9.1f %5d" $clock $scene $gate [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
    }
    set worst [tcl::mathfunc::max {*}[lmap item $offsets { expr {abs([lindex $item 3])} }]]
    puts $channel [format "largest offset from the mean %.1f ps (window %.0f ps)" $worst $::port_window]
    close $channel
    return $worst
}

# The net that feeds the buffer which drives a leaf net, or NULL
proc tree_parent_net {leaf} {
    foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal] && [is_buffer [$driver getInst]]} {
            return [[[$driver getInst] findITerm A] getNet]
        }
    }
    return NULL
}

proc balance_port_registers {file {parasitics placement}} {
    set scenes {func_ss func_ff}
    set registers [port_registers]
    set sample [sampled_registers 2000]
    set owner [gate_of_registers]
    set pads {}
    set lifted {}
    set lifted_onto {}
    set lifts 0
    while {1} {
        set means [mean_arrivals $sample $scenes]
        set offsets [port_offsets $registers $means $scenes]
        set sorted [lsort -real -index 3 $offsets]

        # A register that is late by more than the window moves up one level of its tree, onto the
        # net that feeds its leaf buffer, and once more if that is not enough. The core reset
        # synchronizer, which drives the ready and valid outputs, sat 35 ps late at the end of an
        # ungated branch, and the scan chains' ends up to 50.7 ps (run W5).
        # Only a few registers are lifted, and only a few onto one net. When a whole group of port
        # registers comes out late, lifting them one by one loaded one net of the tree with 188 sinks
        # at 148 ps of slew (layout L17).
        set candidate {}
        foreach item [lreverse $sorted] {
            lassign $item name clock scene offset
            if {$offset <= $::port_window || $lifts >= $::port_lift_limit} {
                break
            }
            if {[dict exists $lifted $name] && [dict get $lifted $name] >= $::port_lift_levels} {
                continue
            }
            set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
            set parent [tree_parent_net [$iterm getNet]]
            if {$parent eq "NULL" || ([dict exists $lifted_onto [$parent getName]] && \
                    [dict get $lifted_onto [$parent getName]] >= $::port_lift_per_net)} {
                continue
            }
            set candidate [list $name $scene $offset $iterm $parent]
            break
        }
        if {[llength $candidate]} {
            lassign $candidate name scene offset iterm parent
            set leaf [$iterm getNet]
            $iterm disconnect
            $iterm connect $parent
            dict incr lifted $name
            dict incr lifted_onto [$parent getName]
            incr lifts
            puts [format "cts: %s moved from %s to %s (%.1f ps late in %s)" $name [$leaf getName] \
                [$parent getName] $offset $scene]
            estimate_parasitics -$parasitics
            continue
        }

        lassign [lindex $sorted 0] name clock scene offset
        if {$offset >= -$::port_window} {
            break
        }
        if {![dict exists $owner $name]} {
            puts "cts: $name is $offset ps early in $scene and has no gate to pad"
            break
        }
        set gate [dict get $owner $name]
        set gate_name [$gate getName]
        if {[dict exists $pads $gate_name] && [dict get $pads $gate_name] >= $::gate_pad_limit} {
            puts "cts: $gate_name reached $::gate_pad_limit pad buffers"
            break
        }
        lassign [inst_centre $gate] x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::gate_pad_buffer -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_pad -net_name clock_pad
        dict incr pads $gate_name
        puts [format "cts: %s padded (%s %.1f ps early in %s)" $gate_name $name $offset $scene]
        estimate_parasitics -$parasitics
    }
    write_port_spread $file $offsets $owner $pads
}

proc report_port_spread {file} {
    set scenes {func_ss func_ff}
    set means [mean_arrivals [sampled_registers 2000] $scenes]
    set offsets [port_offsets [port_registers] $means $scenes]
    write_port_spread $file $offsets [gate_of_registers] {}
}

# MACRO CLOCK PINS
# A macro's clock pin gets two buffers of its own: a strong one beside the driver of a net of its
# old subtree (the tap), and one beside the pin. The tap net so gains only a short stub and keeps
# the slew that the tree builder gave it, and the strong buffer drives the long wire. The tap is
# the net whose arrival puts the pin the lead ahead of the registers that drive the macro, and is
# chosen again from the measured arrival until the pin is within a few picoseconds of that.
proc macro_register_arrival {inst} {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set arrivals {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        error "no register drives [$inst getName]"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc driver_arrival {net} {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [list [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise] \
                [inst_centre [$driver getInst]]]
        }
    }
    error "clock net [$net getName] has no driver"
}

# The candidate whose driver arrival is closest to the wanted one, a near driver preferred
proc closest_tap {candidates wanted x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set best ""
    foreach {net arrival location} $candidates {
        lassign $location driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set score [expr {abs($arrival - $wanted) + 0.1 * $distance}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $arrival $location]
        }
    }
    lrange $best 1 3
}

# Puts an instance's centre at a location in database units
proc centre_at {inst location} {
    lassign $location x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc hang_macro_clock {iterm net lead} {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
        error "the clock net of $pin_name is gone"
    }
    set target [expr {[macro_register_arrival $inst] - $lead}]
    clock_sinks $net nets
    set candidates {}
    foreach candidate $nets {
        if {[string match macro_clock* [$candidate getName]]} {
            continue
        }
        lassign [driver_arrival $candidate] arrival location
        lappend candidates $candidate $arrival $location
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # First guess: the two buffers and the wire between them take about 45 ps, and each repeater
    # 15 ps more.
    lassign [closest_tap $candidates [expr {$target - 45}] $x $y] tap tap_arrival tap_location
    lassign $tap_location tap_x tap_y
    set repeaters [expr {int((abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) / $::clock_wire_span)}]
    if {$repeaters > 0} {
        lassign [closest_tap $candidates [expr {$target - 45 - 15 * $repeaters}] $x $y] tap tap_arrival tap_location
        lassign $tap_location tap_x tap_y
    }
    $iterm connect $tap
    set pin_buffer [insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock]
    set pin_input "[get_full_name $pin_buffer]/A"

    # A long wire is cut by repeaters spaced evenly between the tap and the pin.
    set chain {}
    for {set index $repeaters} {$index > 0} {incr index -1} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set repeater [insert_buffer -buffer_cell $::macro_clock_driver -load_pins [get_pins $pin_input] \
            -location [list [expr {($x + ($tap_x - $x) * $share) / $dbu}] [expr {($y + ($tap_y - $y) * $share) / $dbu}]] \
            -buffer_name macro_clock_repeater -net_name macro_clock_repeater]
        set pin_input "[get_full_name $repeater]/A"
        lappend chain [list [[ord::get_db_block] findInst [get_full_name $repeater]] $share]
    }
    set driver [insert_buffer -buffer_cell $::macro_clock_driver -load_pins [get_pins $pin_input] \
        -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
        -buffer_name macro_clock_tap -net_name macro_clock_tap]
    set driver [[ord::get_db_block] findInst [get_full_name $driver]]
    set input [$driver findITerm A]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        set error [expr {$arrival - $target}]
        if {abs($error) < 8} {
            break
        }
        lassign [closest_tap $candidates [expr {$tap_arrival - $error}] $x $y] next next_arrival next_location
        if {$next eq $tap} {
            break
        }
        $input disconnect
        $input connect $next
        centre_at $driver $next_location
        lassign $next_location tap_x tap_y
        foreach link $chain {
            lassign $link repeater share
            centre_at $repeater [list [expr {round($x + ($tap_x - $x) * $share)}] [expr {round($y + ($tap_y - $y) * $share)}]]
        }
        set tap $next
        set tap_arrival $next_arrival
    }
    puts [format "cts: %s on %s, pin at %.1f ps, registers at %.1f ps" $pin_name [$tap getName] $arrival \
        [expr {$target + $lead}]]
}

proc report_macro_clocks {file} {
    set channel [open $file w]
    puts $channel [format "%-60s %10s %10s %8s" "macro clock pin" macro registers lead]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        set arrivals {}
        foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} {
                lappend arrivals [get_property $clock_pin arrival_max_rise]
            }
        }
        set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
        foreach pin {clk rclk wclk} {
            set macro_pin [get_pins -quiet [$inst getName]/$pin]
            if {[llength $macro_pin]} {
                set arrival [get_property $macro_pin arrival_max_rise]
                puts $channel [format "%-60s %10.1f %10.1f %8.1f" [get_full_name $macro_pin] $arrival $mean [expr {$mean - $arrival}]]
            }
        }
    }
    close $channel
}

# REPAIR
# scan_en and test_mode are constant in both modes, and the timer then leaves the slew of their
# nets out, also behind the buffers of placement. They are freed while slew and load are
# repaired, so that their buffer trees are built, and the constraints are read again after.
proc repair_electrical {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    read_constraints
}

# PORT BUFFERS
# Every port that switches meets a buffer first. buffer_ports leaves out the ports under case
# analysis and the raw resets, so those inputs get theirs here. An output that still meets logic
# stops the stage. Input bits that the design never reads stay open.
proc bare_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {core_clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} {
        return 0
    }
    set iterms [$net getITerms]
    expr {[llength $iterms] && ([llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]])}
}

proc buffer_all_ports {} {
    buffer_ports -inputs -outputs -buffer_cell $::port_buffer
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![bare_port $bterm]} {
            continue
        }
        if {[$bterm getIoType] ne "INPUT"} {
            lappend bare [$bterm getName]
            continue
        }
        set buffer [insert_buffer -buffer_cell $::port_buffer -net [get_nets [[$bterm getNet] getName]] \
            -buffer_name port_buffer -net_name port_buffer]
        set_dont_touch $buffer
        puts "cts: [$bterm getName] buffered by hand"
    }
    if {[llength $bare]} {
        error "[llength $bare] ports meet logic without a buffer: [lrange $bare 0 4]"
    }
    protect_port_buffers
}

# The port buffers are kept out of timing repair. Setup repair after placement takes out buffers
# that it finds on critical paths, and removed the buffer of host_ev_data[133] (run W5), so that
# the port met an AO32 gate directly.
proc protect_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in {core_clk ring_clk} || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[is_buffer [$iterm getInst]]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
                incr kept
            }
        }
    }
    puts "cts: $kept port buffers kept out of repair"
}

# No x1 register drives a macro input. The xp cells are barred from the whole flow.
proc strengthen_macro_drivers {} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {[regexp {^(SDF|DFF)\w*x1_ASAP7} $master]} {
                    set stronger [[ord::get_db] findMaster [regsub {x1_ASAP7} $master x2_ASAP7]]
                    if {$stronger eq "NULL"} {
                        error "no stronger twin of $master at [$cell getName]"
                    }
                    $cell swapMaster $stronger
                    set_dont_touch [get_cells [$cell getName]]
                    incr swapped
                } elseif {[string match *xp*_ASAP7* $master]} {
                    error "$master at [$cell getName] drives macro pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    puts "repair: $swapped x1 registers at macro inputs made x2"
}

# WIRES ACROSS MACROS
# Setup repair drives some signal wires between the encode channels across two macros, where repair_design
# finds no site for a buffer and leaves transitions up to 213 ps at SS on the global routes. Every
# load pin over the limit less the slew margin whose wire has its middle over a macro or its
# keep-out gets a buffer at that macro's lower edge, below the middle, and the legaliser gives it a
# site.
proc split_macro_wires {report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set target [expr {$::max_transition * (100 - $::slew_margin) / 100.0}]
    set pins [dict create]
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $target [current_design]
        report_check_types -max_slew -violators > $report
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
                dict set pins $name 1
            }
        }
        close $channel
    }
    read_constraints
    set split 0
    set left 0
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            incr left
            continue
        }
        lassign [inst_centre [$block findInst [get_full_name [get_cells -of_objects $driver]]]] driver_x driver_y
        lassign [inst_centre [$block findInst [get_full_name [get_cells -of_objects $pin]]]] load_x load_y
        set middle_x [expr {($driver_x + $load_x) / 2}]
        set middle_y [expr {($driver_y + $load_y) / 2}]
        set keepout [expr {round($::macro_keepout * $dbu)}]
        set below {}
        foreach box $macros {
            if {$middle_x > [$box xMin] - $keepout && $middle_x < [$box xMax] + $keepout
                && $middle_y > [$box yMin] && $middle_y < [$box yMax]} {
                set below [$box yMin]
            }
        }
        if {$below eq {}} {
            incr left
            continue
        }
        insert_buffer -buffer_cell $::split_buffer -load_pins $pin \
            -location [list [expr {double($middle_x) / $dbu}] [expr {double($below) / $dbu - 1.0}]] \
            -buffer_name split -net_name split_net
        incr split
    }
    puts [format "repair: %d wires across macros split, %d pins over %.0f ps left to repair" $split $left $target]
}

# SUMMARY
proc report_stage_summary {file} {
    set block [ord::get_db_block]
    set counts [dict create R 0 L 0 SL 0]
    set fillers 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            incr fillers
        } elseif {$master ne $::tap_cell && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    set cell_count [tcl::mathop::+ {*}[dict values $counts]]
    report_design_area > $file
    set channel [open $file a]
    puts $channel [format "cells %d, rvt %d, lvt %d, slvt %d (%.1f%%), fillers %d" $cell_count [dict get $counts R] \
        [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cell_count}] $fillers]
    close $channel
    foreach scene [concat $::slow_scenes $::fast_scenes] {
        set channel [open $file a]
        puts $channel "=== $scene"
        close $channel
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators -max_count 5 >> $file
    }
}
