source [file join [file dirname [info script]] settings.tcl]

# LEVEL AND STEP
foreach name {VIEW_LEVEL VIEW_STEP} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set level $::env(VIEW_LEVEL)
set step $::env(VIEW_STEP)
set build_dir [file join $design_root build $level]
set view_dir [file join $build_dir views]
set layout [file join $build_dir final ece.odb]
if {![file readable $layout]} {
    error "no readable layout $layout"
}
file mkdir $view_dir

# A view takes its own name only once it is whole, so that a write that stops halfway leaves make
# nothing to pass.
proc write_view {name command args} {
    set path [file join $::view_dir $name]
    file delete $path.part
    $command {*}$args $path.part
    file rename -force $path.part $path
}

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the top routes over it on M8
# and M9 only and reaches the pins from outside the edge.
if {$step eq "lef"} {
    read_db $layout
    write_view ece.lef write_abstract_lef -bloat_occupied_layers
    exit 0
}

if {![info exists ::env(VIEW_CORNER)]} {
    error "VIEW_CORNER is not set for step $step"
}
set corner [string toupper $::env(VIEW_CORNER)]
set corner_name [string tolower $corner]
set spef [file join $view_dir ece_${corner_name}.spef]

# PARASITICS
# ASAP7 has one set of extraction rules, so the SPEF of every corner holds the same values.
if {$step eq "spef"} {
    read_db $layout
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_view [file tail $spef] write_spef
    exit 0
}

if {$step ni {model sdc}} {
    error "unknown step $step"
}
foreach name {VIEW_MODE VIEW_CONSTRAINTS} {
    if {![info exists ::env($name)]} {
        error "$name is not set for step $step"
    }
}
set mode $::env(VIEW_MODE)
set constraints $::env(VIEW_CONSTRAINTS)

# LIBRARIES
# One corner a session. With several loaded, a fast view takes the slow corner's clock-to-output
# and hides hold misses at the top. The macros keep their one typical view at every corner.
foreach lib $slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $lib]} {
        error "no library [file tail $lib] for corner $corner"
    }
    read_liberty $lib
}

# LAYOUT
read_db $layout
source [file join $platform_dir setRC.tcl]
if {![file readable $spef]} {
    error "no parasitics $spef"
}
read_spef $spef

# CONSTRAINTS
# Port budgets take the mean clock arrival of the routed tree, which needs the parasitics first. The
# loads that the constraints set count only once the SPEF is read again.
set ::clock_tree_built 1
read_sdc $constraints
read_spef $spef

# TIMING MODEL
# These constraints come without set_driving_cell, because the model writer can add the clock
# port's driver to every arc.
if {$step eq "model"} {
    write_view ece_${mode}_${corner_name}.lib write_timing_model -library_name ece_${mode}_${corner_name} \
        -cell_name ece
    exit 0
}

# CONSTRAINTS AS WRITTEN
# The port budgets come out with the reference pin that this corner chose, and the file sources
# nothing.
write_view ece_${mode}.sdc write_sdc
