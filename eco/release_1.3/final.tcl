# Database, GDS and sign-off files of the release 1.3 layout

set corners {slow fast}
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/../../tools/eco.tcl
source [file dirname [info script]]/../../tools/report.tcl
source [file dirname [info script]]/settings.tcl
set stage_dir $build_dir/metal_final

# Read the spliced layout
read_views
read_def $build_dir/metal_route/$design.def
set block [ord::get_db_block]
set_layers
set_extraction_rules $platform_dir/rcx_patterns.rules
check_placement

# Keep the spares from repair, as the database of release 1.2 does
# The DEF carries no dont_touch.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Check the routing of every net
set markers [count_markers $stage_dir/drc.rpt]
set faults [wiring_faults]
puts "metal_final: $markers router markers, $faults wiring faults"

# List the scan chains as the stitch stage does
proc next_flop {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_flop [$output getNet]]
                }
            }
        }
    }
    return $found
}
set file [open $build_dir/schedule/chains.txt]
set report [open $stage_dir/chains.txt w]
while {[gets $file line] >= 0} {
    lassign $line chain clock
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[llength [set next [next_flop $net]]] == 1} {
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    puts $report "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $file
close $report

# Write the database and netlist
# The DEF of the release is the spliced one, as the route stage wrote it.
write_db $stage_dir/$design.odb
file copy -force $build_dir/metal_route/$design.def $stage_dir/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$design.v

# Stream the GDS
# The register file macros have no layout in the kit and stay empty.
set cell_layouts [lmap vt $vt_list {
    glob $platform_dir/gds/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_*.gds
}]
stream_layout $platform_dir/KLayout/asap7.lyt $cell_layouts $stage_dir/$design.gds
puts "metal_final: wrote $stage_dir/$design.gds"

# Report the timing of the finished design
extract_routed_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]
report_stage metal_final
