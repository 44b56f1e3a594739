# Place-and-route procedures of the engineering change

# Start following edits of a routed design
proc open_edits {} {
    follow_edits
}

# Place and route what changed since open_edits, with detailed routing
# and extraction, and return the router's figures
proc route_edits {layers extraction} {
    lassign [split $layers -] bottom top
    set result [follow_edits -detailed -extract_args $extraction \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]]
    global_route -end_incremental
    return $result
}

# Setup, slew and hold repair of the patch on extracted wires
# Wires of other nets stay where they are: the repair moves no late net to
# a faster layer through them.
proc repair_patch {setup_margin hold_margin extraction drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extraction -hold_args {-hold_missed_only} -skip_layers \
        -route_args [list -output_drc $drc_report]
}

# Route the nets of the router's markers again from scratch, and mend
# what is left; returns the count of markers that remain
proc clear_markers {layers extraction drc_report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        detailed_route -check_only -output_drc $drc_report
        set file [open $drc_report]
        set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
        close $file
        if {![llength $names]} {
            return 0
        }
        open_edits
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
                    $iterm disconnect
                    $iterm connect $net
                    break
                }
            }
        }
        puts "clear_markers: round $round routes [llength $names] nets again"
        route_edits $layers $extraction
    }
    finish_route
}

# Check the routing and return the count of the router's markers
proc count_markers {drc_report} {
    detailed_route -check_only -output_drc $drc_report
    set file [open $drc_report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}
