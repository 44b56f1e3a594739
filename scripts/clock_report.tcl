# Clock tree report

set report clock_report
set corners {slow fast typical}
source [file dirname [info script]]/report_setup.tcl
if {[catch {read_schedule} scheduled]} {
    fail $scheduled
}
set skip [lmap row $scheduled {lindex $row 0}]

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

# Measure the macro clock pins
# Each is driven by its tap of the schedule, and the same 60 ps at TT
# holds for them as for the registers.
set macro_rows {}
set macro_worst {typical 0.0 slow 0.0}
foreach row $scheduled {
    set pin [get_pins [lindex $row 0]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set driver -
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    set slews [lmap corner {typical slow} {pin_slew $pin $corner}]
    foreach corner {typical slow} slew $slews {
        dict set macro_worst $corner [expr {max([dict get $macro_worst $corner], $slew)}]
    }
    lappend macro_rows [list "``[get_full_name $pin]``" $driver {*}[lmap slew $slews {format %.1f $slew}]]
}
if {![llength $macro_rows]} {
    fail "the schedule names no macro clock pin"
}
puts [format "%s: %d macro clock pins, worst slew %.1f ps at TT and %.1f ps at SS" $report [llength $macro_rows] \
    [dict get $macro_worst typical] [dict get $macro_worst slow]]

# Measure the trees in shift mode
# scan_clk reaches every tree through its mux, and the port budgets of
# shift mode count from its mean arrival over all registers. Each tree's
# mean is given against that mean at each corner. These figures are not
# judged.
set members {}
foreach clock $clock_muxes {
    if {[llength [get_clocks -quiet $clock]]} {
        dict set members $clock [lmap pin [unscheduled_pins $clock $skip] {get_full_name $pin}]
    }
}
read_mode shift [file dirname $::env(SDC_FILE)]/shift.sdc
set shift_rows {}
set all_means {}
set tree_means {}
foreach corner {slow typical fast} {
    set sum 0.0
    set count 0
    dict for {clock names} $members {
        set arrivals [lmap name $names {clock_arrival [get_pins $name] scan_clk $corner}]
        set arrivals [lsearch -all -inline -not -exact $arrivals {}]
        if {![llength $arrivals]} {
            fail "$clock has no scan_clk arrival at $corner in shift mode"
        }
        set total [tcl::mathop::+ {*}$arrivals]
        dict set tree_means $clock $corner [expr {$total / [llength $arrivals]}]
        set sum [expr {$sum + $total}]
        incr count [llength $arrivals]
    }
    dict set all_means $corner [expr {$sum / $count}]
}
dict for {clock names} $members {
    set row [list $clock [llength $names]]
    foreach corner {slow typical fast} {
        set mean [dict get $tree_means $clock $corner]
        lappend row [format "%.1f (%+.1f)" $mean [expr {$mean - [dict get $all_means $corner]}]]
    }
    lappend shift_rows $row
    puts [format "%s: %s in shift mode, mean %.1f, %.1f, %.1f ps at SS, TT, FF" $report $clock \
        {*}[lmap corner {slow typical fast} {dict get $tree_means $clock $corner}]]
}
lappend shift_rows [list all [tcl::mathop::+ {*}[lmap names [dict values $members] {llength $names}]] \
    {*}[lmap corner {slow typical fast} {format %.1f [dict get $all_means $corner]}]]

# Write the report
set lines [paragraph "Clock trees of ``$design``. [provenance] Arrivals, insertion and skew are at SS over the\
    registers outside the schedule, and the clock pin slew is at TT over every register."]
lappend lines "" {*}[table {Clock Registers "Min (ps)" "Mean (ps)" "Insertion (ps)" "Skew (ps)" "TT slew (ps)" \
    "Limits (ps)" Result} $rows]
lappend lines "" {*}[paragraph [format "Every macro clock pin hangs on a tap of the schedule. The worst\
    slew is %.1f ps at TT and %.1f ps at SS." [dict get $macro_worst typical] [dict get $macro_worst slow]]]
lappend lines "" {*}[table {"Macro clock pin" "Tap" "TT slew (ps)" "SS slew (ps)"} $macro_rows]
lappend lines "" {*}[paragraph "In shift mode scan_clk drives every tree through its mux. The mean scan_clk\
    arrival over each tree's registers outside the schedule is given in ps, with its offset from the mean over\
    all of them, from which the shift-mode port budgets count. These figures are not judged."]
lappend lines "" {*}[table {Tree Registers "Shift mean, SS" "Shift mean, TT" "Shift mean, FF"} $shift_rows]
write_report $build_dir/$stage/clocks.rpt $lines

if {[llength $failures]} {
    puts "$report: FAIL, [join $failures {; }]"
    exit 1
}
puts "$report: PASS"
