# Fill, GDS and sign-off files

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $build_dir/leakage/$design.odb
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Check the routing
detailed_route -check_only -output_drc $build_dir/final/drc.rpt
set markers [regexp -all {violation type} [read [set file [open $build_dir/final/drc.rpt]]]]
close $file
set faults [wiring_faults]
puts "final: $markers router markers, $faults wiring faults"

# Write the database, DEF and netlist
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final/$design.v

# Stream the GDS
# The register file macros have no layout in the kit and stay empty.
set cell_layouts [lmap vt $vt_list {
    glob $platform_dir/gds/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_*.gds
}]
stream_layout $platform_dir/KLayout/asap7.lyt $cell_layouts $build_dir/final/$design.gds
puts "final: wrote $build_dir/final/$design.gds"

# Report the timing of the finished design
# The reports after this stage read the parasitics written here.
set ::clock_tree_built 1
read_stage_constraints {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]
}
read_signoff_parasitics final
report_stage final
