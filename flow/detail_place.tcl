# Detailed placement and timing repair

source [file dirname [info script]]/setup.tcl
read_db $build_dir/scan_stitch/$design.odb
read_sdc $::env(SDC_FILE)
set_layers
set_dont_use $dont_use_cells

# Free the test inputs
# The functional constraints hold them constant, which would leave their
# ports without buffers and scan_en without a buffer tree. The sign-off
# modes hold them again.
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]

# Buffer the ports and repair slew, load and fanout
buffer_ports

# Keep scan_clk's wire to the clock muxes as buffered
# With the test inputs free, setup repair takes scan_clk for data and may
# rebuffer it with inverters, which the shift-mode balance does not trace.
set scan_clock_port [[ord::get_db_block] findBTerm scan_clk]
foreach iterm [[$scan_clock_port getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set_dont_touch [sta::db_to_sta_net [[[$iterm getInst] findITerm Y] getNet]]
}
set_dont_touch [sta::db_to_sta_net [$scan_clock_port getNet]]
estimate_parasitics -placement
set_max_capacitance $net_capacitance_limit [current_design]
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
buffer_bare_inputs detail_place
detailed_placement
check_placement

estimate_parasitics -placement
report_stage detail_place
write_db $build_dir/detail_place/$design.odb
write_def $build_dir/detail_place/$design.def
write_verilog -remove_cells [list $tap_cell] $build_dir/detail_place/$design.v
