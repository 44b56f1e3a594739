# Skew schedule report

set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
if {[info exists ::env(SCHEDULE_FILE)]} {
    set schedule_file $::env(SCHEDULE_FILE)
}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
puts "schedule_report: reading the $stage database"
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
    puts "schedule_report: extracting the routed wires"
    extract_parasitics -for_timing
} else {
    puts "schedule_report: estimating the placed wires"
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Measure each clock's mean over its unscheduled registers
puts "schedule_report: reading [file tail $schedule_file]"
set rows [read_schedule]
set skip [lmap row $rows {lindex $row 0}]
set means {}
foreach clock [lsort -unique [lmap row $rows {lindex $row 1}]] {
    set loads [register_clock_pins $clock $skip]
    foreach corner {slow fast} {
        dict set means $clock $corner [mean_arrival $loads $clock $corner]
    }
    puts [format "schedule_report: %s mean arrival %.1f ps at SS and %.1f ps at FF over %d registers" $clock \
        [dict get $means $clock slow] [dict get $means $clock fast] [llength $loads]]
}

# Compare every pin with its intended latency at SS
set failures 0
set report [open $build_dir/$stage/schedule.rpt w]
set header [format "%-58s %7s %9s %9s %7s %8s  %s" pin offset intended achieved error "FF off" result]
puts $header
puts $report $header
foreach row $rows {
    lassign $row name clock offset
    set pin [get_pins $name]
    set intended [expr {[dict get $means $clock slow] + $offset}]
    set achieved [clock_arrival $pin $clock slow]
    set fast [clock_arrival $pin $clock fast]
    if {$achieved eq "" || $fast eq "" || ![dict get $means $clock slow]} {
        set line [format "%-58s %7d %9.1f %9s %7s %8s  FAIL (no clock)" $name $offset $intended - - -]
        incr failures
    } else {
        set error [expr {$achieved - $intended}]
        set result [expr {abs($error) <= $schedule_tolerance ? "PASS" : "FAIL"}]
        if {$result eq "FAIL"} {
            incr failures
        }
        set line [format "%-58s %7d %9.1f %9.1f %+7.1f %+8.1f  %s" $name $offset $intended $achieved $error \
            [expr {$fast - [dict get $means $clock fast]}] $result]
    }
    puts $line
    puts $report $line
}
close $report

if {$failures} {
    puts "schedule_report: FAIL, $failures of [llength $rows] pins off by more than $schedule_tolerance ps"
    exit 1
}
puts "schedule_report: PASS, [llength $rows] pins within $schedule_tolerance ps"
