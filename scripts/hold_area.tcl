lassign $argv path
set limit 10.0                          ;# percent of the cell area
set hold_name {^hold\d+$}              ;# as hold repair names its buffers
set physical {^(TAPCELL|FILLER|DECAP)}
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}

proc fail {reason} {
    puts "FAIL hold_area: $reason"
    exit 1
}

# CELL SIZES
# Every cell of the kit's three thresholds, from its layout views.
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
set sizes [dict create]
foreach vt {R L SL} {
    set lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    if {![file readable $lef]} {
        fail "cannot read [file tail $lef]"
    }
    set channel [open $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $channel
}

# READ
if {$path eq "" || ![file readable $path]} {
    fail "cannot read '$path'"
}
set channel [open $path]
set in_components 0
set cell_area 0.0
set hold_area 0.0
set holds 0
set unknown {}
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
        set in_components 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        break
    }
    if {!$in_components || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        continue
    }
    if {$master in $macros || [regexp $physical $master]} {
        continue
    }
    if {![dict exists $sizes $master]} {
        lappend unknown $master
        continue
    }
    set area [dict get $sizes $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_name $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
    }
}
close $channel

# VERDICT
if {[llength $unknown]} {
    fail "[llength $unknown] instances of unknown cells, first: [lrange [lsort -unique $unknown] 0 4]"
}
if {$cell_area == 0} {
    fail "no cells found in $path"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers, %.1f of %.1f um2 of cells (%.2f%%), limit %.0f%%, in %s" \
    $holds $hold_area $cell_area $share $limit [file tail $path]]
if {$share >= $limit} {
    fail $figure
}
puts "PASS hold_area: $figure"
exit 0
