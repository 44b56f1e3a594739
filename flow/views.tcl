# Hand-off views

set corners [list [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]]
source [file dirname [info script]]/setup.tcl
read_db $build_dir/final/$design.odb
set_layers
set corner [lindex $corners 0]
set name ${design}_$corner
set ::clock_tree_built 1

# Write one mode's constraints against the built tree
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    read_sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
    write_sdc $build_dir/views/${design}_$mode.sdc
    puts "views: wrote ${design}_$mode.sdc"
    exit
}

# Extract the routed wires and time them from the written parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/$name.spef
read_spef $build_dir/views/$name.spef

# Read the constraints without the driving cells
# The driving cell names the slow library, and the timing model would
# count it into every arc from the clock port.
set source [open $::env(SDC_FILE)]
set undriven [open $build_dir/views/func_undriven.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $undriven $line
    }
}
close $source
close $undriven
read_sdc $build_dir/views/func_undriven.sdc

# Write the timing model of this corner
write_timing_model -library_name $name $build_dir/views/$name.lib
puts "views: wrote $name.lib and $name.spef"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
    write_abstract_lef $build_dir/views/$design.lef
    write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/views/$design.v
    puts "views: wrote $design.lef and $design.v"
}
