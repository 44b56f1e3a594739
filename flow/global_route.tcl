# Global routing and timing repair

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::input_hold_extra $port_hold_extra
read_db $build_dir/schedule/$design.odb
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1

# Repair hold in shift mode
# The functional constraints hold the scan inputs constant and bound the
# crossings of the register port without hold, so the scan inputs, the
# crossings and the pins of the register port get hold checks on scan_clk
# alone. They are repaired here on placed wires, where buffers are cheap,
# and the functional constraints then replace the shift ones.
read_sdc [file dirname $::env(SDC_FILE)]/shift.sdc
puts [format "global_route: shift hold WNS %.1f ps before repair" [worst_slack -min]]
repair_hold $shift_hold_margin
detailed_placement
puts [format "global_route: shift hold WNS %.1f ps" [worst_slack -min]]

# Read the functional constraints
set_mode func
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]

# Route
global_route -congestion_report_file $build_dir/global_route/congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
set_max_capacitance $net_capacitance_limit [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

# Route the repaired design again
global_route -verbose -congestion_report_file $build_dir/global_route/congestion.rpt

estimate_parasitics -global_routing
report_stage global_route
write_guides $build_dir/global_route/$design.guide
write_db $build_dir/global_route/$design.odb
write_def $build_dir/global_route/$design.def
