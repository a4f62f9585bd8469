source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $build_dir final ece.def]

# Signal routing over cells and macros, without the power grid
save_image -resolution 0.4 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Scale bar} true} \
    [file join $build_dir final ece_routed.png]
exit 0
