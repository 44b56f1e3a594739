# Timing repair of the routed patch

set corners {slow fast}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../tools/eco.tcl
source [file dirname [info script]]/../tools/report.tcl
source [file dirname [info script]]/settings.tcl
read_db $build_dir/eco_route/$design.odb
set_layers
set_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

# Lock every placed cell
# Legalization after a repair then moves only the cells that this stage
# adds, and no cell of the start moves.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
extract_routed_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]

# Repair setup, slew and hold on the extracted wires
repair_patch $eco_setup_margin $eco_hold_margin $extraction $build_dir/eco_repair/drc.rpt

# Route the nets of the router's markers again
set markers [clear_markers $signal_layers $extraction $build_dir/eco_repair/drc.rpt $eco_marker_rounds]
puts "eco_repair: $markers router markers, [wiring_faults] wiring faults"

# Free the locked cells again
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Write before extraction, which drops the router's patches
write_db $build_dir/eco_repair/$design.odb

extract_routed_wires
report_stage eco_repair
