# Hold repair in shift mode

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::input_hold_extra $port_hold_extra
read_db $build_dir/detail_route/$design.odb
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

# Read the shift constraints alone
# The functional constraints keep the scan inputs constant and bound the
# crossings of the register port without hold, so the scan inputs, the
# crossings and the register port's pins get their hold checks on
# scan_clk only here.
set ::clock_tree_built 1
read_stage_constraints {
    read_sdc [file dirname $::env(SDC_FILE)]/shift.sdc
}

# Repair hold at both corners on sign-off's extraction
# This comes ahead of the output padding, which times without clock-path
# credit.
set block [ord::get_db_block]
set hold_cells [repair_signoff_rounds shift_hold $shift_hold_margin 2 $build_dir/shift_hold/drc.rpt]
puts "shift_hold: $hold_cells hold buffers on sign-off's extraction"
global_route -start_incremental

# Hold the outputs without clock-path credit
# A chip timer reads the block's outputs through its timing model, which
# cannot carry the credit for the clock path that an output register
# shares with the budget's reference register. Where an output meets hold
# only with that credit, delay cells go in ahead of the port until it
# meets hold without it.
set ::sta_crpr_enabled 0
set port_hold_cell HB1xp67_ASAP7_75t_R
set padded 0

# Free the scan outputs' port buffers while the outputs are padded
# Each chain ends on the flop nearest its scan output, so the scan outputs
# have the shortest paths of all, and their buffers are dont_touch.
set port_buffers [get_cells -quiet scan_out_buffer_*]
foreach cell $port_buffers {
    unset_dont_touch $cell
}
foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    for {set step 0} {$step < 4} {incr step} {
        set paths [find_timing_paths -to $port -path_delay min -corner fast]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $shift_hold_margin} break
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        insert_buffer -net [$net getName] -buffer_cell $port_hold_cell \
            -buffer_name hold -net_name port_hold
        incr padded
    }
    if {$step == 4} {
        puts [format "shift_hold: %s still %.1f ps short of hold without clock-path credit" $name \
            [get_property [lindex $paths 0] slack]]
    }
}
foreach cell $port_buffers {
    set_dont_touch $cell
}
set ::sta_crpr_enabled 1
detailed_placement
global_route -end_incremental
if {$padded} {
    detailed_route -output_drc $build_dir/shift_hold/drc.rpt
}
puts "shift_hold: $padded delay cells ahead of outputs"

# Check the wiring
detailed_route -check_only -output_drc $build_dir/shift_hold/drc.rpt
set markers [regexp -all {violation type} [read [set file [open $build_dir/shift_hold/drc.rpt]]]]
close $file
puts "shift_hold: $markers router markers, [wiring_faults] wiring faults"

write_db $build_dir/shift_hold/$design.odb
write_def $build_dir/shift_hold/$design.def
read_signoff_parasitics shift_hold
report_stage shift_hold
