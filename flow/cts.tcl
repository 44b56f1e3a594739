# Clock trees

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
read_db $build_dir/detail_place/$design.odb
read_sdc $::env(SDC_FILE)
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the scheduled clock pins off the tree
# The schedule stage hangs them on the built register tree at taps of
# their own. Left on, the tree builder would balance them with the
# registers, or put the macros on a tree apart from them.
set scheduled [read_schedule]
foreach row $scheduled {
    [sta::sta_to_db_pin [get_pins [lindex $row 0]]] disconnect
}
puts "cts: [llength $scheduled] scheduled clock pins taken off the tree"

# Move each clock mux next to its clock pin
# The mux drives the root of its tree, so the trunk from the pin to the
# first branch point in the middle of the registers is part of the tree,
# and early taps can hang on it close to the root.
set core [$block getCoreArea]
set muxes {}
foreach clock $clock_muxes {
    set port [$block findBTerm $clock]
    set loads [lsort -unique [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]]
    if {[llength $loads] != 1} {
        error "cts: $clock reaches [llength $loads] cells ahead of its tree, not one clock mux"
    }
    set mux [lindex $loads 0]
    dict set muxes $clock $mux
    lassign [$port getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setLocation $x $y
    puts [format "cts: %s mux %s moved to %.1f %.1f um" $clock [$mux getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
detailed_placement

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
detailed_placement
check_placement

# Keep the scan_clk wiring to the muxes as measured
# The functional constraints hold scan_clk constant, so later repairs
# would take its wires for data and buffer them anew, which moves the
# trees apart again in shift mode.
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set_dont_touch [sta::db_to_sta_net $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in [dict values $muxes]} continue
        set_dont_touch [sta::db_to_sta_inst $inst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# Report the mean arrival of each tree at SS
# Timing waits for the schedule stage, which reads the constraints again
# against the built tree.
estimate_parasitics -placement
foreach clock $clock_muxes {
    set loads [register_clock_pins $clock {}]
    puts [format "cts: %s mean arrival %.1f ps at SS over %d registers" $clock [mean_arrival $loads $clock slow] [llength $loads]]
}
write_db $build_dir/cts/$design.odb
