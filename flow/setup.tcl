# Stage setup

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../tools/place_route.tcl
set lib_dir $platform_dir/lib/NLDM

# Read the slow corner, or the corners that a stage names
# A stage that repairs hold sets corners to {slow fast} before it sources
# this file. The macros have a typical view only, which serves every
# corner.
if {![info exists corners]} {
    set corners slow
}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_libraries $corner]
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt $vt_list {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        # Take the oldest issue of each library, as sign-off does, where a
        # corner has two
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
    }
    foreach macro $macro_cells {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
}

# Time the inputs of a gate that share a net one at a time
# The router's timer takes them as switching together by default, which
# read up to 3.4 ps more delay than sign-off on one AO32 and more on the
# dp_clk mux.
time_inputs_apart

# Read the layout views for the first stage only
proc read_views {} {
    global platform_dir vt_list macro_cells
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef [glob $platform_dir/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_*.lef]
    }
    foreach macro $macro_cells {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Report setup at the slow corner
proc report_stage {stage} {
    global build_dir
    set report $build_dir/$stage/timing.rpt
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [worst_slack -max] [total_negative_slack -max]]
    if {[llength $::corners] > 1} {
        report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
        report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
        puts [format "%s: hold WNS %.1f ps, TNS %.1f ps" $stage [worst_slack -min] [total_negative_slack -min]]
    }
}

# Read the skew schedule as a list of {pin clock offset reason}
# Pin names may hold wildcards, and each pin that they match gets a row.
proc read_schedule {} {
    global schedule_file
    set rows {}
    set file [open $schedule_file]
    gets $file
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        lassign $fields pattern clock offset
        set reason [join [lrange $fields 3 end] ,]
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            error "schedule: $pattern matches no pin"
        }
        foreach pin $pins {
            lappend rows [list [get_full_name $pin] $clock $offset $reason]
        }
    }
    close $file
    return $rows
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Register clock pins of a clock, without macros, clock gates and the
# pins named in skip
proc register_clock_pins {clock skip} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_full_name $pin] in $skip} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean clock arrival over a list of pins at one corner
proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

# Set the wire model and the routing layers
proc set_layers {} {
    global platform_dir top_layer_resistance signal_layers clock_layers
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $top_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the routed wires as sign-off extracts them
# The open extractor writes them from the stage's DEF, because the router's
# own extraction reads more capacitance and so more hold slack.
# Read the stage's constraints, and again on every extraction
# The port budgets count from the registers' mean clock arrival, which the
# timer takes when the constraints are read. Taken on the wires that global
# routing estimated, it put an input's hold up to 7 ps higher than sign-off
# reads it, so each read of sign-off's parasitics reads the constraints
# again on the new wires.
set ::stage_constraints {}
proc read_stage_constraints {commands} {
    set ::stage_constraints $commands
    uplevel #0 $commands
}

proc read_signoff_parasitics {stage} {
    global build_dir
    set def $build_dir/$stage/extract.def
    set spef $build_dir/$stage/extract.spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(EXTRACT) $::env(FLOW_DIR)/extract.tcl \
        >& $build_dir/$stage/extract.log
    read_spef $spef
    puts "$stage: read $spef"
    if {$::stage_constraints ne ""} {
        uplevel #0 $::stage_constraints
        puts "$stage: read the constraints again on these wires"
    }
}

# Repair setup and hold on the routed wires as sign-off extracts them
# Each round reads the stage's layout through the open extractor, repairs
# what misses and routes the new cells. The session ends on the wires of
# the last round's layout. Returns the number of cells added.
proc repair_signoff_rounds {stage margin rounds drc_report} {
    set block [ord::get_db_block]
    set start [llength [$block getInsts]]
    for {set round 1} {1} {incr round} {
        read_signoff_parasitics $stage
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        puts [format "%s: round %d, setup WNS %.1f ps, hold WNS %.1f ps, %d limits broken on sign-off's extraction" \
            $stage $round $setup $hold $limits]
        if {($setup >= 0 && $hold >= $margin && !$limits) || $round > $rounds} break
        set cells [llength [$block getInsts]]
        global_route -start_incremental
        if {$limits} {
            repair_design
        }
        if {$setup < 0} {
            repair_timing -setup
        }
        repair_timing -hold -hold_margin $margin -hold_missed_only
        detailed_placement
        global_route -end_incremental
        if {$setup >= 0 && !$limits && [llength [$block getInsts]] == $cells} break
        detailed_route -output_drc $drc_report
    }
    expr {[llength [$block getInsts]] - $start}
}

# Middle of a cell in microns
proc location {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Remove a net that nothing reads, and the ties, buffers and inverters
# that drive it
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm getNet
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread $input
        }
    }
}

# Buffer every data input port that drives a cell other than a buffer
# buffer_ports passes by the reset inputs, whose nets reach only the clear
# pins of their synchronizers, and later repairs and the scan order can
# take a port's buffer away. The clock ports keep their direct connection
# to the clock muxes.
proc buffer_bare_inputs {stage} {
    global clock_muxes
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        set name [$port getName]
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || $name in [concat $clock_muxes scan_clk]} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        set bare [lmap iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        if {![llength $bare]} continue
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_port -net_name input_port
        puts "$stage: $name buffered"
    }
}
