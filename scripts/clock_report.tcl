# Clock tree report

set corners {slow fast typical}
source $::env(FLOW_DIR)/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
puts "clock_report: reading the $stage database"
read_db $build_dir/$stage/$design.odb
set_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Time the routed wires, or the placed ones before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock_report: extracting the routed wires"
    extract_parasitics -for_timing
} else {
    puts "clock_report: estimating the placed wires"
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set scheduled [read_schedule]
set skip [lmap row $scheduled {lindex $row 0}]

# Worst slew of a pin at one corner
proc pin_slew {pin corner} {
    with_output_to_variable text {report_slews -scene $corner $pin}
    set worst 0.0
    foreach {match early late} [regexp -all -inline {[\^v] (\S+):(\S+)} $text] {
        set worst [expr {max($worst, $late)}]
    }
    return $worst
}

# Measure each clock over its unscheduled registers
# Insertion delay and skew are judged at SS, and the clock pin slew at
# TT, which is where sign-off judges it. The scheduled pins count for
# slew alone.
set failures 0
set report [open $build_dir/$stage/clocks.rpt w]
set header [format "%-8s %9s %9s %9s %9s %9s %9s  %s" clock registers min mean insertion skew "TT slew" result]
puts $header
puts $report $header
foreach clock $clock_muxes {
    set pins [register_clock_pins $clock $skip]
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock slow]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set own [lmap row $scheduled {if {[lindex $row 1] ne $clock} continue; get_pins [lindex $row 0]}]
    set slews [lmap pin [concat $pins $own] {pin_slew $pin typical}]
    if {![llength $arrivals] || ![get_property [get_clocks $clock] is_propagated]} {
        set line [format "%-8s %9d %9s %9s %9s %9s %9s  FAIL (no built tree)" $clock [llength $pins] - - - - -]
        incr failures
    } else {
        set arrivals [lsort -real $arrivals]
        set insertion [lindex $arrivals end]
        set skew [expr {$insertion - [lindex $arrivals 0]}]
        set slew [tcl::mathfunc::max {*}$slews]
        set result PASS
        set limits [dict get $clock_limits $clock]
        if {$insertion > [lindex $limits 0] || $skew > [lindex $limits 1] || $slew > $clock_slew_limit} {
            set result FAIL
            incr failures
        }
        set line [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $arrivals] [lindex $arrivals 0] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $insertion $skew $slew $result]
    }
    puts $line
    puts $report $line
}
close $report

if {$failures} {
    puts "clock_report: FAIL, $failures clocks miss their limits"
    exit 1
}
puts "clock_report: PASS"
