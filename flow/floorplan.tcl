set start_netlist [file join [file dirname [info script]] .. build ece synth ece.v]
source [file join [file dirname [info script]] open.tcl]

# OUTLINE
# The core is the one fixed at RTL freeze. Its utilisation by this netlist is printed for the record.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACROS AND SCAN FLOPS
source [file join [file dirname [info script]] macros.tcl]

# The swap makes new instances, so the constraints are read after it.
source [file join [file dirname [info script]] scan_swap.tcl]
read_sdc $func_sdc

# TAPS, POWER AND PINS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# CHECKS
# Scan inputs stay open until the chains are stitched, so the constraints are checked after placement.
check_macros
check_supplies
save_stage floorplan
