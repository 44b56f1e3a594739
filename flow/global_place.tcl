# Global placement

source [file dirname [info script]]/setup.tcl
read_db $build_dir/scan_swap/$design.odb
read_sdc $::env(SDC_FILE)
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the span of the table columns and their channels
set table_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    $inst getBBox
}]
set x0 [tcl::mathfunc::min {*}[lmap box $table_boxes {$box xMin}]]
set columns [lsort -integer -unique [lmap box $table_boxes {$box xMin}]]
set x1 [expr {[lindex $columns end] + [lindex $columns end] - [lindex $columns end-1]}]
set south_edge [tcl::mathfunc::min {*}[lmap box $table_boxes {$box yMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $table_boxes {$box yMax}]]
set core [$block getCoreArea]

# Keep the capture stages in the strips along the south and north edges
# The first stage takes the bus from the south pins and the second drives
# the north pins. Between them the bus crosses the die over the tables.
proc capture_flops {pattern direction} {
    set flops {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set ahead [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$ahead} continue
                if {[regexp {^(S?DFF|SDF)} $master]} {
                    lappend flops $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return $flops
}
set strips [list \
    capture_first {obs_in* forward} [list $x0 [$core yMin] $x1 $south_edge] \
    capture_second {obs_out* backward} [list $x0 $north_edge $x1 [$core yMax]] \
]
foreach {name walk box} $strips {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set flops [capture_flops {*}$walk]
    foreach flop $flops {
        $group addInst $flop
    }
    puts "global_place: [llength $flops] capture flops in $name"
}

global_placement -timing_driven -routability_driven -density $place_density

report_stage global_place
write_db $build_dir/global_place/$design.odb
