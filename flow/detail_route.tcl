# Detailed routing and timing repair

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::input_hold_extra $port_hold_extra
read_db $build_dir/global_route/$design.odb
read_guides $build_dir/global_route/$design.guide
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_stage_constraints {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]
    set_max_capacitance $net_capacitance_limit [current_design]
}

# Route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/detail_route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Repair on sign-off's extraction
set added [repair_signoff_rounds detail_route $hold_margin 2 $build_dir/detail_route/drc.rpt]
puts "detail_route: $added cells added on sign-off's extraction"

# Check the wiring
detailed_route -check_only -output_drc $build_dir/detail_route/drc.rpt
set markers [regexp -all {violation type} [read [set file [open $build_dir/detail_route/drc.rpt]]]]
close $file
set faults [wiring_faults]
puts "detail_route: $markers router markers, $faults wiring faults"

write_db $build_dir/detail_route/$design.odb
write_def $build_dir/detail_route/$design.def
report_stage detail_route
