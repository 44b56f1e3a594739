# Clock tree report

set report clock_report
set corners {slow fast typical}
source [file dirname [info script]]/report_setup.tcl
if {[catch {read_schedule} scheduled]} {
    fail $scheduled
}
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
set failures {}
set rows {}
foreach clock $clock_muxes {
    if {![llength [get_clocks -quiet $clock]]} {
        lappend rows [list $clock - - - - - - - "FAIL (no clock)"]
        lappend failures "$clock is not a clock of the constraints"
        continue
    }
    set figures [tree_arrivals $clock $skip]
    if {![llength $figures]} {
        lappend rows [list $clock - - - - - - - "FAIL (no built tree)"]
        lappend failures "$clock has no built tree"
        continue
    }
    lassign $figures count earliest mean latest
    set skew [expr {$latest - $earliest}]
    set own [lmap row $scheduled {if {[lindex $row 1] ne $clock} continue; get_pins [lindex $row 0]}]
    set slews [lmap pin [concat [unscheduled_pins $clock $skip] $own] {pin_slew $pin typical}]
    set slew [tcl::mathfunc::max {*}$slews]
    lassign [dict get $clock_limits $clock] insertion_limit skew_limit
    set result PASS
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps is over %d ps" $clock $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps is over %d ps" $clock $skew $skew_limit]
    }
    if {$slew > $clock_slew_limit} {
        lappend failures [format "%s clock pin slew %.1f ps at TT is over %d ps" $clock $slew $clock_slew_limit]
    }
    if {$latest > $insertion_limit || $skew > $skew_limit || $slew > $clock_slew_limit} {
        set result FAIL
    }
    puts [format "%s: %s insertion %.1f ps, skew %.1f ps, slew %.1f ps, %s" $report $clock $latest $skew $slew $result]
    lappend rows [list $clock $count [format %.1f $earliest] [format %.1f $mean] [format %.1f $latest] \
        [format %.1f $skew] [format %.1f $slew] "$insertion_limit, $skew_limit, $clock_slew_limit" $result]
}

# Write the report
set lines [paragraph "Clock trees of ``$design``. [provenance] Arrivals, insertion and skew are at SS over the\
    registers outside the schedule, and the clock pin slew is at TT over every register."]
lappend lines "" {*}[table {Clock Registers "Min (ps)" "Mean (ps)" "Insertion (ps)" "Skew (ps)" "TT slew (ps)" \
    "Limits (ps)" Result} $rows]
write_report $build_dir/$stage/clocks.rpt $lines

if {[llength $failures]} {
    puts "$report: FAIL, [join $failures {; }]"
    exit 1
}
puts "$report: PASS"
