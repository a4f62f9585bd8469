# DESIGN
set design_top ece
set design_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $design_root build ece]
set func_sdc [file join $design_root constraints func.sdc]
set shift_sdc [file join $design_root constraints shift.sdc]
set thread_count 8

# KIT
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set vt_tags {R L SL}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt $vt_tags { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap macro $macro_masters { file join $lef_dir $macro.lef }]
set cell_gds [lmap vt $vt_tags { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layer_technology [file join $platform_dir KLayout asap7.lyt]
set empty_cells {^fake}                 ;# the kit's SRAMs come without layout

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        lappend slow_libs [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
    }
    lappend slow_libs [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    lappend slow_libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $macro_masters {
    lappend slow_libs [file join $lib_dir $macro.lib]
}

# DFFHQx4 and the falling-edge flops have no scan twin, latches have none at all, and the xp cells
# are too weak to drive macro inputs. Scan flops come in only by the scan swap, and no clock gate
# but the units' own ICGx2 is used.
set dont_use_cells {
    DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6p67DC* ICGx8DC*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}
set slvt_share_limit 0.25               ;# of all cells

# FLOORPLAN
# The outline was fixed at RTL freeze from the frozen netlist, so that a later netlist keeps it.
set core_width 301.32
set core_height 200.88
set utilisation 0.52                    ;# cells and macros over the core, at the freeze
set utilisation_ceiling 0.65            ;# of the closed block, so that ECO cells still legalise
set aspect_ratio 1.5                    ;# width over height
set core_margin 2.16                    ;# a multiple of the row height and the M4 pitch
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_y_grid 0.048                  ;# M4 track pitch, so macro pins lie on tracks

# MACROS
set macro_keepout 2.0
set decode_channel 16.0                 ;# fold and solver logic between the two banks of a slice
set encode_channel 20.0
set metadata_inset 20.0                 ;# from the west core edge to the metadata macro

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# PINS
set pin_hor_layer M4
set pin_ver_layer M5

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 10.8 offset 2.0}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set m7_strap {width 0.544 spacing 0.128 pitch 21.6 offset 4.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
set macro_grid_halo 1.0                 ;# inside the keep-out, so core straps reach the last rail
set m6_m7_cut_pitch {0.34 0.08}

# PLACEMENT
set place_density 0.62
set place_seed 1
set host_port_strip 12.0                ;# width of the west band that holds the host port registers
set net_port_strip 12.0                 ;# the same for the network port registers, east

# SCAN
set scan_chains 16
set ring_chain 15

# REPAIR
# Flow margins beyond the constraints, so that the ECO of B0 stays small: slew is repaired to 60% of
# the 150 ps limit at SS, and hold to just over 10 ps at FF.
set max_transition 150                  ;# ps on signal nets, as the constraints set it
set slew_margin 40                      ;# percent of the limit kept in hand
set cap_margin 20
set setup_margin 0
set hold_margin 14                      ;# 10 ps and what routed wires took from estimates
set hold_buffer_percent 15              ;# of all instances

set port_buffer BUFx4_ASAP7_75t_R
set split_buffer BUFx8_ASAP7_75t_R          ;# below a wire across macros

# CLOCK TREE
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 35                   ;# estimated at SS; routed slews came out up to 50% higher
set clock_max_skew 25
set macro_clock_lead 50                 ;# macro clock pins ahead of the registers that drive them
set macro_clock_buffer BUFx6f_ASAP7_75t_L     ;# beside the macro's clock pin
set macro_clock_driver BUFx12f_ASAP7_75t_L    ;# beside the tap's driver, drives the long wire
set clock_wire_span 60                  ;# um of clock wire between repeaters
set port_window 30                      ;# port registers about the mean clock arrival
set port_lift_limit 24                  ;# lifts of late port registers, up the tree, in one call
set port_lift_levels 2                  ;# levels that one register may be lifted
set port_lift_per_net 3                 ;# lifted registers on one net of the tree
set gate_pad_buffer BUFx4f_ASAP7_75t_L
set gate_pad_limit 6                    ;# buffers behind one clock gate

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M6
set top_routing_layer M7
set route_setup_floor -40.0             ;# worst setup slack at global route that detailed routing accepts
set filler_cells [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
