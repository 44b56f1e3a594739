# Hold at the input ports

set report port_hold
set corners fast
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../tools/report.tcl

proc fail {message} {
    puts "$::report: FAIL, $message"
    exit 1
}

# Take the mode and its constraints
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : ""}]
if {$mode ni {func shift}} {
    fail "HOLD_MODE is '$mode', and must be func or shift"
}
set sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
if {![file exists $sdc]} {
    fail "$sdc is missing"
}

# Read the database of the report stage
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
    fail "$database is missing"
}
puts "$report: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the routed wires as sign-off extracts them
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    fail "the $stage database has no routed wires"
}
set_layers
set parasitics $build_dir/$stage/extract.spef
if {![file isfile $parasitics]} {
    fail "$parasitics is missing"
}
puts "$report: reading $parasitics"
read_spef $parasitics

# Read the constraints of the mode as they stand
# The constraints lower the input ports' minimum delay by
# ::input_hold_extra, and the flow settings sourced above set it for the
# repairs. It is put back to 0 here, so that the ports are judged on the
# constraints as sign-off reads them.
set ::input_hold_extra 0
set ::clock_tree_built 1

# Take the driving cells out if asked
# The hand-off views leave each input's driver to the chip, so the
# difference between the two readings is the credit that the constraints'
# driving cell gives an input.
set undriven [expr {[info exists ::env(PORT_HOLD_UNDRIVEN)] && $::env(PORT_HOLD_UNDRIVEN) eq "1"}]
if {$undriven} {
    file mkdir $build_dir/reports
    set source [open $sdc]
    set copy [open $build_dir/reports/port_hold_${mode}_undriven.sdc w]
    set dropped 0
    foreach line [split [read $source] \n] {
        if {[string match set_driving_cell* [string trim $line]]} {
            incr dropped
            continue
        }
        puts $copy $line
    }
    close $source
    close $copy
    if {!$dropped} {
        fail "$sdc has no set_driving_cell line to take out"
    }
    set sdc $build_dir/reports/port_hold_${mode}_undriven.sdc
}
puts "$report: reading $sdc, FF only"
read_sdc $sdc

# Hold basis at an input port
# The 8 ps of the block's inside, and 8 ps for the constraints' driving
# cell, whose delay the hand-off views do not credit.
set port_basis 16.0

# Time every input port
# A port with no hold path is listed apart with the reason, and is neither
# short nor met.
puts "$report: timing the input ports in $mode mode"
set slacks {}
set untimed {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    set object [get_ports $port]
    set pin [sta::get_port_pin $object]
    if {[sta::is_clock_src $pin]} {
        dict lappend untimed "clock source" $port
        continue
    }
    set value [sta::pin_case_logic_value $pin]
    if {$value ne "X"} {
        dict lappend untimed "held at $value" $port
        continue
    }
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        dict lappend untimed "no load" $port
        continue
    }
    set paths [find_timing_paths -from $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        if {[llength [find_timing_paths -from $object -path_delay max -group_path_count 1 -endpoint_path_count 1]]} {
            dict lappend untimed "false path for hold" $port
        } else {
            dict lappend untimed unconstrained $port
        }
        continue
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "$port has a hold slack of '$slack', which is no time in ps"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    dict set slacks $port $worst
}
if {![dict size $slacks]} {
    fail "no input port has a hold path in $mode mode"
}

# Names of ports, a whole bus by its name and bit count
set widths {}
foreach port [all_inputs] {
    dict incr widths [regsub {\[.*$} [get_full_name $port] {}]
}
proc buses {ports} {
    global widths
    set counts {}
    foreach port $ports {
        dict incr counts [regsub {\[.*$} $port {}]
    }
    set names {}
    foreach port $ports {
        set bus [regsub {\[.*$} $port {}]
        set count [dict get $counts $bus]
        set width [dict get $widths $bus]
        if {$width == 1 || $count < $width} {
            lappend names $port
        } elseif {"$bus ($count)" ni $names} {
            lappend names "$bus ($count)"
        }
    }
    join $names {, }
}

# Write every timed port's worst hold slack
set table $build_dir/reports/port_hold_${mode}_${stage}[expr {$undriven ? "_undriven" : ""}].tsv
file mkdir [file dirname $table]
set output [open $table w]
dict for {port worst} $slacks {
    puts $output [format "%s\t%.3f" $port [lindex $worst 0]]
}
close $output
puts "$report: wrote $table"

# Ports without a hold path
dict for {reason ports} $untimed {
    puts "$report: apart, $reason: [buses $ports]"
}

# Ports under the basis, worst first
set ranked [lsort -real -index 1 [lmap {port worst} $slacks {list $port [lindex $worst 0] [lindex $worst 1]}]]
set short [lmap row $ranked {if {[lindex $row 1] >= $port_basis} continue; set row}]
set untimed_count [tcl::mathop::+ 0 {*}[lmap ports [dict values $untimed] {llength $ports}]]
puts [format "%s: %s mode, %d input ports timed, %d apart, worst %s at %+.2f ps" $report $mode \
    [dict size $slacks] $untimed_count [lindex $ranked 0 0] [lindex $ranked 0 1]]
puts [format "%s: %d ports under the %g ps basis, %d of them under 0 ps" $report [llength $short] $port_basis \
    [llength [lmap row $short {if {[lindex $row 1] >= 0} continue; set row}]]]
if {[llength $short]} {
    set counts {}
    foreach row $short {
        dict incr counts [regsub {\[.*$} [lindex $row 0] {}]
    }
    puts "$report: short by bus, [join [lmap {bus count} $counts {format "%s %d of %d" $bus $count [dict get $widths $bus]}] {, }]"
}
foreach row [lrange $ranked 0 9] {
    lassign $row port slack endpoint
    puts [format "%s:   %-16s %+7.2f ps  short %5.2f ps  to %s" $report $port $slack \
        [expr {max(0.0, $port_basis - $slack)}] [string map {\\ ""} $endpoint]]
}

if {$undriven} {
    puts "$report: read without driving cells, so the basis is not judged"
    puts "$report: PASS"
    exit 0
}
if {[llength $short]} {
    fail [format "%d input ports under the %g ps basis in %s mode at FF, the worst %s by %.2f ps" [llength $short] \
        $port_basis $mode [lindex $short 0 0] [expr {$port_basis - [lindex $short 0 1]}]]
}
puts "$report: PASS"
