set design_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $design_root flow settings.tcl]
set out_file [lindex $argv 0]
set source [lindex $argv 1]
set top [file rootname [file tail $source]]

# LIBRARIES
# Regular threshold only: the selection sits off the critical paths of the read word.
read_liberty [lsearch -all -inline $slow_libs *_RVT_*]
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
set_dont_use $dont_use_cells

# DESIGN
read_rtl -top $top $source
synthesize
report_cell_usage
write_netlist $out_file
