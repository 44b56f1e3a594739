# Skew schedule and timing repair

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::input_hold_extra $port_hold_extra
read_db $build_dir/shift_clock/$design.odb
set_layers
# Estimate the wires by the extraction rules from here on. The M5 clock
# wire model that built the tree puts clock arrivals about 12 ps late
# against extraction, and the rules come within about 2 ps of it.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the constraints against the built tree
# Port budgets then count from the mean clock arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in*}]

# Group the scheduled pins by register
# The pins of one macro, or the bits of one register, share a tap buffer,
# so they must share an offset.
set scheduled [read_schedule]
set skip [lmap row $scheduled {lindex $row 0}]
set groups {}
foreach row $scheduled {
    lassign $row pin clock offset
    set register [regsub {\[[0-9]+\][^.]*$} [file dirname $pin] {}]
    dict lappend groups [list $clock $offset $register] $pin
}
puts "schedule: [llength $scheduled] pins on [dict size $groups] taps"

# Find the nets of a clock's tree between its mux and its clock gates
# Each is listed with its driver pin and its depth in buffers behind the
# mux. The walk follows buffers from the clock pin to the mux, which every
# scheduled pin must stay behind so that it gets scan_clk in shift mode,
# and then follows buffers alone. It stops at gates, inverters and the
# schedule's own taps.
proc tree_nets {clock} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [list [[$block findBTerm $clock] getNet] -1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || [string match *INV* $master]} continue
            set buffer [string match BUF* $master]
            if {$depth >= 0 && !$buffer} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[string match schedule_* [[$output getNet] getName]]} continue
                set pin [sta::db_to_sta_pin $output]
                if {![sta::is_clock $pin]} continue
                set next [expr {$depth >= 0 ? $depth + 1 : ($buffer ? -1 : 0)}]
                if {$next >= 0} {
                    lappend found [list [$output getNet] $pin $next]
                }
                lappend queue [list [$output getNet] $next]
            }
        }
    }
    return $found
}

# Place of a pin in database units
proc pin_place {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list $x $y
}

# Middle of a list of pins in database units
proc middle {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_place $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Make a buffer at a place, driving a new clock net
proc clock_buffer {name master place} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Hang a buffer on the tree net that brings its pins nearest a latency
# The nets are ranked by the arrival at their driver and the wire to the
# pins, taken as 0.15 ps/um, and the best six are tried in full. The delay
# of the buffer, which the ranking needs, is taken from the first try. With follow,
# the buffer moves next to the driver of each net that it tries, so that
# the long wire is its own and not the tree's. Returns the error in ps,
# and leaves the buffer on the best net.
proc hang {buffer pins clock target nets {follow 0}} {
    global schedule_corner
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [middle $pins] x y
    set input [$buffer findITerm A]
    set candidates {}
    foreach entry $nets {
        lassign $entry net driver
        set arrival [clock_arrival $driver $clock $schedule_corner]
        if {$arrival eq ""} continue
        set place [pin_place $driver]
        lassign $place driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        lappend candidates [list $net [expr {$arrival + 0.15 * $distance}] $distance $place]
    }
    set overhead 25.0
    set best {}
    for {set tried 0} {$tried < 6 && [llength $candidates]} {incr tried} {
        set ranked [lmap candidate $candidates {
            lassign $candidate net estimate distance
            list [expr {abs($estimate + $overhead - $target) + 0.05 * $distance}] $candidate
        }]
        set candidate [lindex [lsort -real -index 0 $ranked] 0 1]
        set candidates [lsearch -all -inline -not -exact $candidates $candidate]
        lassign $candidate net estimate distance place
        if {$follow} {
            $buffer setLocation {*}$place
        }
        $input connect $net
        estimate_parasitics -placement
        set arrival [mean_arrival $pins $clock $schedule_corner]
        if {$tried == 0} {
            set overhead [expr {$arrival - $estimate}]
        }
        if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0])} {
            set best [list [expr {$arrival - $target}] $net $place]
        }
    }
    if {$follow} {
        $buffer setLocation {*}[lindex $best 2]
    }
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    return [lindex $best 0]
}

# Worst slew at a list of pins at the slow corner, in ps
proc worst_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}

# Size a buffer for the latency at its pins
# A size whose slew at the pins exceeds the limit is passed over. Where
# every size does, the strongest is kept.
proc size_for {buffer pins clock target sizes} {
    global schedule_corner tap_slew_limit
    set best {}
    foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        if {[worst_slew $pins] > $tap_slew_limit} continue
        set error [expr {[mean_arrival $pins $clock $schedule_corner] - $target}]
        if {![llength $best] || abs($error) < abs([lindex $best 0])} {
            set best [list $error $size]
        }
    }
    if {![llength $best]} {
        set best [list {} [lindex $sizes end]]
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    expr {[mean_arrival $pins $clock $schedule_corner] - $target}
}

# Hang a tap on the register tree and size it together
# Six nets are tried, each chosen as hang chooses them, with every size
# whose slew at the tap's pins stays within the limit, and the pair that
# comes nearest the latency is kept. The delay then comes from where the
# tap hangs, not from a weak stage with a slow edge at its pins. The middle
# size measures the overhead on the first net.
proc hang_sized {buffer pins clock target nets sizes} {
    global schedule_corner tap_slew_limit
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [middle $pins] x y
    set candidates {}
    foreach entry $nets {
        lassign $entry net driver
        set arrival [clock_arrival $driver $clock $schedule_corner]
        if {$arrival eq ""} continue
        lassign [pin_place $driver] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        lappend candidates [list $net [expr {$arrival + 0.15 * $distance}] $distance]
    }
    set input [$buffer findITerm A]
    set middle_size [lindex $sizes [expr {[llength $sizes] / 2}]]
    set overhead 25.0
    set best {}
    for {set tried 0} {$tried < 6 && [llength $candidates]} {incr tried} {
        set ranked [lmap candidate $candidates {
            lassign $candidate net estimate distance
            list [expr {abs($estimate + $overhead - $target) + 0.05 * $distance}] $candidate
        }]
        set candidate [lindex [lsort -real -index 0 $ranked] 0 1]
        set candidates [lsearch -all -inline -not -exact $candidates $candidate]
        lassign $candidate net estimate
        $input connect $net
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set arrival [mean_arrival $pins $clock $schedule_corner]
            if {$tried == 0 && $size eq $middle_size} {
                set overhead [expr {$arrival - $estimate}]
            }
            if {[worst_slew $pins] > $tap_slew_limit} continue
            if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0])} {
                set best [list [expr {$arrival - $target}] $net $size]
            }
        }
    }
    if {![llength $best]} {
        set best [list {} [$input getNet] [lindex $sizes end]]
    }
    $input connect [lindex $best 1]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    estimate_parasitics -placement
    expr {[mean_arrival $pins $clock $schedule_corner] - $target}
}

# Make a tap buffer next to each group of pins
set taps {}
set index 0
dict for {key pins} $groups {
    lassign $key clock offset register
    set tap_pins [lmap pin $pins {get_pins $pin}]
    set buffer [clock_buffer "schedule_tap_$index" [lindex $tap_buffers [expr {[llength $tap_buffers] / 2}]] [middle $tap_pins]]
    foreach pin $tap_pins {
        [sta::sta_to_db_pin $pin] connect [[$buffer findITerm Y] getNet]
    }
    dict set taps $key $buffer
    incr index
}

# Start an early branch for each clock
# Taps for early pins on the first levels of the register tree would slow
# the whole tree with their load and wires. The earliest pins therefore get
# a branch of their own, whose root buffer stands next to the driver of the
# tree net that it hangs on and drives the taps. Sizing a tap on the branch
# moves it by no more than about 10 ps either way (a tap 15 ps later than
# the earliest stayed 17.5 ps early at 678.17 ps), so a tap whose offset lies
# further than that from its clock's earliest one hangs on the register tree
# below its first levels, as a late tap does.
set early_branch_spread 10
set earliest {}
dict for {key buffer} $taps {
    lassign $key clock offset
    if {![dict exists $earliest $clock] || $offset < [dict get $earliest $clock]} {
        dict set earliest $clock $offset
    }
}
set branched {}
dict for {key buffer} $taps {
    lassign $key clock offset
    if {$offset < 0 && $offset <= [dict get $earliest $clock] + $early_branch_spread} {
        dict set branched $key 1
    }
}
set roots {}
dict for {key buffer} $taps {
    lassign $key clock offset
    if {![dict exists $branched $key]} continue
    if {![dict exists $roots $clock]} {
        dict set roots $clock [clock_buffer "schedule_root_$clock" $early_root_buffer {0 0}]
    }
    [$buffer findITerm A] connect [[[dict get $roots $clock] findITerm Y] getNet]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $early_tap_buffers end-1]]
}
dict for {clock root} $roots {
    set pins {}
    set intended 0.0
    dict for {key buffer} $taps {
        lassign $key tap_clock offset
        if {$tap_clock ne $clock || ![dict exists $branched $key]} continue
        set tap_pins [lmap pin [dict get $groups $key] {get_pins $pin}]
        lappend pins {*}$tap_pins
        set intended [expr {$intended + $offset * [llength $tap_pins]}]
    }
    set mean [mean_arrival [register_clock_pins $clock $skip] $clock $schedule_corner]
    set target [expr {$mean + $intended / [llength $pins]}]
    set error [hang $root $pins $clock $target [tree_nets $clock] 1]
    puts [format "schedule: early branch of %s on %s, %d pins, off by %+.1f ps on average" \
        $clock [[[$root findITerm A] getNet] getName] [llength $pins] $error]
}

# Hang and size each tap
# A tap on the early branch stays there. Every other tap hangs on the
# register tree net that suits it best, below the first levels, whose
# load would move the mean. A second pass sizes the taps again against the
# mean that the first one left.
set order [lsort -integer -index 1 [dict keys $taps]]
foreach pass {1 2} {
    foreach key $order {
        set buffer [dict get $taps $key]
        lassign $key clock offset register
        set tap_pins [lmap pin [dict get $groups $key] {get_pins $pin}]
        set mean [mean_arrival [register_clock_pins $clock $skip] $clock $schedule_corner]
        set target [expr {$mean + $offset}]
        set on_branch [dict exists $branched $key]
        set sizes [expr {$on_branch ? $early_tap_buffers : $tap_buffers}]
        if {$pass == 1 && !$on_branch} {
            set nets [lmap entry [tree_nets $clock] {
                if {[lindex $entry 2] < $tap_depth} continue
                set entry
            }]
            set error [hang_sized $buffer $tap_pins $clock $target $nets $sizes]
        } else {
            set error [size_for $buffer $tap_pins $clock $target $sizes]
        }
        puts [format "schedule: pass %d, %s on %s, %s, %d pins of %s, intended %.1f ps, off by %+.1f ps, slew %.1f ps" \
            $pass [$buffer getName] [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] \
            [llength $tap_pins] $register $target $error [worst_slew $tap_pins]]
    }
}

# Keep the schedule's buffers as built
set tap_cells [lmap inst [$block getInsts] {
    if {![string match schedule_* [$inst getName]]} continue
    set inst
}]
detailed_placement
foreach inst $tap_cells {
    set_dont_touch [sta::db_to_sta_inst $inst]
    set_dont_touch [sta::db_to_sta_net [[$inst findITerm Y] getNet]]
}

# Order the scan chains by clock net
# The loop flops reach their clock nets only at the taps above, and the
# chains must be in place before the first hold repair below.
source [file dirname [info script]]/scan_order.tcl
buffer_bare_inputs schedule

# Hold the spare flops from repair
# The tree builder and the chain order stop on a dont_touch flop, so they
# are held only now.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
foreach clock [lsort -unique [lmap row $scheduled {lindex $row 1}]] {
    set loads [register_clock_pins $clock $skip]
    puts [format "schedule: mean arrival of %s %.1f ps at %s over %d registers" \
        $clock [mean_arrival $loads $clock $schedule_corner] $schedule_corner [llength $loads]]
}

# Repair setup, then hold at both corners
set_max_capacitance $net_capacitance_limit [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage schedule
write_db $build_dir/schedule/$design.odb
write_def $build_dir/schedule/$design.def
