# Engineering change on the routed design

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::input_hold_extra $port_hold_extra
read_db $build_dir/shift_hold/$design.odb
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_constraints {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]
    set_max_capacitance $net_capacitance_limit [current_design]
}
read_signoff_parasitics eco

# Find each tap and the error of its pins at SS
proc tap_errors {} {
    global scheduled skip schedule_corner
    set means {}
    set errors {}
    foreach row $scheduled {
        lassign $row name clock offset
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_arrival [register_clock_pins $clock $skip] $clock $schedule_corner]
        }
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set tap [$driver getInst]
            }
        }
        set error [expr {[clock_arrival [get_pins $name] $clock $schedule_corner] - [dict get $means $clock] - $offset}]
        dict lappend errors $tap [list $name $clock $error]
    }
    return $errors
}
set scheduled [read_schedule]
set skip [lmap row $scheduled {lindex $row 0}]

# Resize the taps that routing moved off their latency
# A tap is resized on the extracted wires, where the timer already counts
# the new cell against the old wire, and then routed again. A size that
# breaks the taps' slew limit is passed over.
set retune [expr {$schedule_tolerance / 3.0}]
set resized 0
global_route -start_incremental
dict for {tap pins} [tap_errors] {
    set errors [lmap entry $pins {lindex $entry 2}]
    set error [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    if {abs($error) <= $retune} continue
    set clock [lindex $pins 0 1]
    set pin_objects [lmap entry $pins {get_pins [lindex $entry 0]}]
    set target [expr {[mean_arrival $pin_objects $clock $schedule_corner] - $error}]
    set sizes [expr {[string match *_SL [[$tap getMaster] getName]] ? $early_tap_buffers : $tap_buffers}]
    set best [list $error [[$tap getMaster] getName]]
    unset_dont_touch [sta::db_to_sta_inst $tap]
    foreach size $sizes {
        $tap swapMaster [[ord::get_db] findMaster $size]
        set trial [expr {[mean_arrival $pin_objects $clock $schedule_corner] - $target}]
        set slew [tcl::mathfunc::max {*}[lmap pin $pin_objects {get_property $pin slew_max}]]
        if {$slew <= $tap_slew_limit && abs($trial) < abs([lindex $best 0])} {
            set best [list $trial $size]
        }
    }
    set size [[$tap getMaster] getName]
    $tap swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    set_dont_touch [sta::db_to_sta_inst $tap]
    if {[lindex $best 1] eq $size} {
        puts [format "eco: %s off by %+.1f ps, and no size comes nearer" [$tap getName] $error]
        continue
    }
    puts [format "eco: %s off by %+.1f ps, resized to %s for %+.1f ps" [$tap getName] $error [lindex $best 1] [lindex $best 0]]
    incr resized
}
detailed_placement
global_route -end_incremental
if {$resized} {
    detailed_route -output_drc $build_dir/eco/drc.rpt
}
puts "eco: $resized taps resized"

# Repair the last violations on sign-off's extraction
set added [repair_signoff_rounds eco $hold_margin 2 $build_dir/eco/drc.rpt]
puts "eco: $added cells added on sign-off's extraction"

# Mend the markers that the router left
detailed_route -check_only -output_drc $build_dir/eco/drc.rpt
set markers [regexp -all {violation type} [read [set file [open $build_dir/eco/drc.rpt]]]]
close $file
if {$markers} {
    set markers [mend_markers]
}
puts "eco: $markers router markers, [wiring_faults] wiring faults"

write_db $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def
read_signoff_parasitics eco
dict for {tap pins} [tap_errors] {
    foreach entry $pins {
        lassign $entry name clock error
        if {abs($error) > $schedule_tolerance} {
            puts [format "eco: %s off by %+.1f ps" $name $error]
        }
    }
}
report_stage eco
