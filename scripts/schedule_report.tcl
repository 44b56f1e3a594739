# Skew schedule report

set report schedule_report
set corners {slow fast}
source [file dirname [info script]]/report_setup.tcl

# Read the schedule, one row a pin
puts "$report: reading [file tail $schedule_file]"
if {[catch {read_schedule} rows]} {
    fail $rows
}
set rows [lsort -dictionary -index 0 $rows]
set skip [lmap row $rows {lindex $row 0}]
set failures {}

# Check that every macro clock pin and loop register is scheduled once
# Clock pins are those that the Liberty marks as clocks, whether a clock
# reaches them or not.
set required {}
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    timer_instance $inst
}]
set loops [get_cells -quiet $loop_registers]
if {![llength $loops]} {
    fail "no register matches the loop registers $loop_registers"
}
foreach cell [concat $macros $loops] {
    foreach pin [get_pins -of_objects $cell] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} {
            lappend required [get_full_name $pin]
        }
    }
}
foreach name $required {
    if {$name ni $skip} {
        puts "$report: $name is not in the schedule"
        lappend failures "$name is not scheduled"
    }
}
foreach name [lsort -unique $skip] {
    if {[llength [lsearch -all -exact $skip $name]] > 1} {
        lappend failures "$name is scheduled twice"
    }
}

# Measure each clock over its unscheduled registers
set clocks [lsort -unique [concat {dp_clk obs_clk} [lmap row $rows {lindex $row 1}]]]
set trees {}
set means {}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        lappend failures "$clock is not a clock of the constraints"
        continue
    }
    set figures [tree_arrivals $clock $skip]
    dict set trees $clock $figures
    if {![llength $figures]} {
        puts "$report: $clock has no built tree"
        continue
    }
    lassign $figures count earliest mean latest
    dict set means $clock [list $mean [mean_arrival [unscheduled_pins $clock $skip] $clock fast] $count]
    puts [format "%s: %s mean arrival %.1f ps at SS over %d registers, insertion %.1f ps, skew %.1f ps" \
        $report $clock $mean $count $latest [expr {$latest - $earliest}]]
}

# Judge the trees outside the schedule
set tree_rows {}
foreach clock {dp_clk obs_clk} {
    lassign [dict get $clock_limits $clock] insertion_limit skew_limit
    set figures [expr {[dict exists $trees $clock] ? [dict get $trees $clock] : {}}]
    if {![llength $figures]} {
        lappend tree_rows [list $clock - - $insertion_limit - $skew_limit "FAIL (no built tree)"]
        lappend failures "$clock has no built tree"
        continue
    }
    lassign $figures count earliest mean latest
    set skew [expr {$latest - $earliest}]
    set result PASS
    if {$latest > $insertion_limit} {
        set result FAIL
        lappend failures [format "%s insertion %.1f ps is over %d ps" $clock $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        set result FAIL
        lappend failures [format "%s skew %.1f ps is over %d ps" $clock $skew $skew_limit]
    }
    lappend tree_rows [list $clock $count [format %.1f $latest] $insertion_limit [format %.1f $skew] $skew_limit $result]
}

# Compare every pin with its intended latency at SS
set pin_rows {}
set misses 0
set unclocked 0
set macro_pins 0
set worst {}
foreach row $rows {
    lassign $row name clock offset
    set pin [get_pins $name]
    set db_pin [sta::sta_to_db_pin $pin]
    set instance [plain_name [[$db_pin getInst] getName]]
    set pin_name [[$db_pin getMTerm] getName]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
        incr macro_pins
    }
    set achieved [clock_arrival $pin $clock slow]
    set fast [clock_arrival $pin $clock fast]
    if {![dict exists $means $clock] || $achieved eq "" || $fast eq ""} {
        lappend pin_rows [list "``$instance``" "``$pin_name``" $clock [format %+g $offset] - - - - - "FAIL (no clock)"]
        puts "$report: $name has no $clock arrival"
        incr unclocked
        continue
    }
    lassign [dict get $means $clock] mean fast_mean
    set intended [expr {$mean + $offset}]
    set error [expr {$achieved - $intended}]
    set result [expr {abs($error) <= $schedule_tolerance ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        puts [format "%s: %s off by %+.1f ps" $report $name $error]
        incr misses
    }
    if {![llength $worst] || abs($error) > abs([lindex $worst 0])} {
        set worst [list $error $instance/$pin_name]
    }
    lappend pin_rows [list "``$instance``" "``$pin_name``" $clock [format %+g $offset] [format %.1f $intended] \
        [format %.1f $achieved] [format %+.1f [expr {$achieved - $mean}]] [format %+.1f $error] \
        [format %+.1f [expr {$fast - $fast_mean}]] $result]
}
if {$unclocked} {
    lappend failures "$unclocked of [llength $rows] pins have no clock of their schedule row"
}
if {$misses} {
    lappend failures "$misses of [llength $rows] pins miss the $schedule_tolerance ps tolerance"
}

# Write the report
set summary [list [list "scheduled pins" [format "%d (%d macro clock pins, %d loop register clock pins)" \
    [llength $rows] $macro_pins [expr {[llength $rows] - $macro_pins}]]]]
foreach clock [lsort -unique [lmap row $rows {lindex $row 1}]] {
    if {![dict exists $means $clock]} continue
    lassign [dict get $means $clock] mean fast_mean count
    lappend summary [list "$clock mean arrival" [format "%.1f ps at SS and %.1f ps at FF over %d registers" \
        $mean $fast_mean $count]]
}
lappend summary [list tolerance "$schedule_tolerance ps"]
if {[llength $worst]} {
    lappend summary [list "worst error" [format "%+.1f ps at ``%s``" {*}$worst]]
}
lappend summary [list result [expr {[llength $failures] ? "FAIL" : "PASS"}]]

set lines [generated_header "Skew schedule as built"]
lappend lines {*}[paragraph "This is the skew schedule of ``$design`` as built. [provenance] Every macro clock\
    pin and every register of the two envelope loops is listed by instance and pin. Each offset counts from the\
    mean clock arrival over the registers of its clock that the schedule leaves out, and the achieved offset at\
    SS must be within the tolerance of the intended one."]
lappend lines "" "Summary" "-------" "" {*}[table {Item Value} $summary] ""
lappend lines "Clock trees" "-----------" ""
lappend lines {*}[paragraph "The insertion delay and skew of each tree are taken at SS over its registers outside\
    the schedule, and macros and clock gates are left out. The limits are the specification's."] ""
lappend lines {*}[table {Clock Registers "Insertion (ps)" "Limit (ps)" "Skew (ps)" "Limit (ps)" Result} $tree_rows] ""
lappend lines "Scheduled pins" "--------------" ""
lappend lines {*}[paragraph "Offsets and arrivals are at SS in ps. The error is the achieved arrival less the\
    intended one. The offset at FF is given for the hold margins and is not judged."] ""
lappend lines {*}[table {Instance Pin Clock "Intended offset" "Intended arrival" "Achieved arrival" \
    "Achieved offset" Error "Offset at FF" Result} $pin_rows]
if {[llength $failures]} {
    lappend lines "" "Failures" "--------" ""
    foreach failure $failures {
        lappend lines "- $failure"
    }
}
write_report $build_dir/$stage/schedule.rpt $lines

if {[llength $failures]} {
    puts "$report: FAIL, [join $failures {; }]"
    exit 1
}
puts [format "%s: %d pins within %d ps, worst %+.1f ps" $report [llength $rows] $schedule_tolerance [lindex $worst 0]]
puts "$report: PASS"
