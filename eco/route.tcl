# Incremental routing of the patch

set corners {slow fast}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../tools/eco.tcl
source [file dirname [info script]]/../tools/report.tcl
source [file dirname [info script]]/settings.tcl
read_db $build_dir/eco_place/$design.odb
set block [ord::get_db_block]
set_layers
set_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]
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

# Take up the nets that the patch made or changed
# Their old wires no longer reach every pin, so they go, and each net is
# touched once so that the router follows it.
open_edits
set file [open $build_dir/eco_place/nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set wires 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
            break
        }
    }
}
puts "eco_route: [llength $names] nets, $wires of them rerouted"

# Route them, and route the nets of any marker again
set result [route_edits $signal_layers $extraction]
puts "eco_route: $result"
set markers [clear_markers $signal_layers $extraction $build_dir/eco_route/drc.rpt $eco_marker_rounds]

# Keep the spares from repair
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set markers [count_markers $build_dir/eco_route/drc.rpt]
puts "eco_route: $markers router markers, [wiring_faults] wiring faults"
# Free the locked cells again
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_db $build_dir/eco_route/$design.odb

extract_routed_wires
report_stage eco_route
