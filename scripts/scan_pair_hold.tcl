# Hold of the scan pairs

set report scan_pair_hold
set corners {slow fast}
source [file dirname [info script]]/report_setup.tcl

# Find each register's tree in functional mode
set trees {}
foreach clock $clock_muxes {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set trees [[[sta::sta_to_db_pin $pin] getInst] getName] $clock
    }
}

# Hold cell by the hold report's rules
proc is_hold_cell {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# Trace each scan input back to the flop or port that drives it
# The buffers, inverters and delay cells on the way are kept in order
# from the scan input back.
puts "$report: tracing the scan inputs"
set pairs {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set net [[$inst findITerm SI] getNet]
    set chain {}
    set launch ""
    set port 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set launch [lindex [$net getBTerms] 0]
            set port 1
            break
        }
        set drivers [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; $iterm getInst}]
        if {[llength $drivers] != 1} break
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            set launch $driver
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$launch eq ""} {
        fail "the scan input of [plain_name [$inst getName]] comes from neither a flop nor a port"
    }
    set cells [lmap cell $chain {if {![is_hold_cell $cell]} continue; set cell}]
    if {[llength $cells]} {
        lappend pairs [list $port $launch $inst $chain $cells]
    }
}
if {!$scan_flops} {
    fail "the $stage database holds no scan flop"
}
puts "$report: $scan_flops scan inputs, [llength $pairs] of them behind hold cells"

# Time the shift constraints
read_mode shift [file dirname $::env(SDC_FILE)]/shift.sdc

# Hold slack of a scan input at FF
proc si_slack {inst} {
    set pin [[sta::find_instance [$inst getName]] find_pin SI]
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        fail "[plain_name [$inst getName]]/SI has no hold check in shift mode"
    }
    get_property $path slack
}

# Time each pair with its hold cells at FF
puts "$report: timing [llength $pairs] pairs at FF in shift mode"
set rows {}
foreach pair $pairs {
    lassign $pair port launch capture chain cells
    set named [llength [lmap cell $cells {if {![regexp {^hold[0-9]+$} [$cell getName]]} continue; set cell}]]
    if {$port} {
        set group "scan input ports"
        set skew ""
    } else {
        set tree [expr {[dict exists $trees [$capture getName]] ? [dict get $trees [$capture getName]] : "no tree"}]
        set launch_clock [[$launch findITerm CLK] getNet]
        set capture_clock [[$capture findITerm CLK] getNet]
        set group [expr {$launch_clock eq $capture_clock ? "$tree, one clock net" : "$tree, two clock nets"}]
        set early [clock_arrival [[sta::find_instance [$launch getName]] find_pin CLK] scan_clk fast]
        set late [clock_arrival [[sta::find_instance [$capture getName]] find_pin CLK] scan_clk fast]
        set skew [expr {$late - $early}]
    }
    lappend rows [list $group [llength $cells] $named $skew [si_slack $capture]]
}

# Take the hold cells out of the scan paths in this session
# Each scan path is rewired around its hold cells, and a cell that then
# drives nothing is removed. The rewired nets have no routed wires, so
# the slack without the cells is the slack with them on extracted wires
# plus the change that the removal makes on placement-estimated wires.
# The database is not written.
puts "$report: taking the hold cells out of the scan paths"
estimate_parasitics -placement
set estimated_with [lmap pair $pairs {si_slack [lindex $pair 2]}]
foreach pair $pairs {
    lassign $pair port launch capture chain cells
    set load [$capture findITerm SI]
    foreach cell $chain {
        set input [[$cell findITerm A] getNet]
        if {$cell ni $cells} {
            set load [$cell findITerm A]
            continue
        }
        set output [[$cell findITerm Y] getNet]
        $load disconnect
        $load connect $input
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
    }
}
estimate_parasitics -placement
set rows [lmap row $rows pair $pairs before $estimated_with {
    linsert $row end [expr {[lindex $row 4] + [si_slack [lindex $pair 2]] - $before}]
}]

# Range of a list of numbers, with its median
proc range {values} {
    set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
    if {![llength $values]} {
        return -
    }
    set count [llength $values]
    set median [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] :
        ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
    format "%+.1f to %+.1f (%+.1f)" [lindex $values 0] [lindex $values end] $median
}

# Sum up a group
proc group_row {name members} {
    global hold_margin
    set short [llength [lmap row $members {if {[lindex $row 5] >= $hold_margin} continue; set row}]]
    list $name [llength $members] [tcl::mathop::+ 0 {*}[lmap row $members {lindex $row 1}]] \
        [tcl::mathop::+ 0 {*}[lmap row $members {lindex $row 2}]] [range [lmap row $members {lindex $row 3}]] \
        [range [lmap row $members {lindex $row 4}]] [range [lmap row $members {lindex $row 5}]] $short
}

# Print the table, the port group last
set groups [lsort -unique [lmap row $rows {lindex $row 0}]]
set groups [concat [lsearch -all -inline -not -exact $groups "scan input ports"] \
    [lsearch -all -inline -exact $groups "scan input ports"]]
set table_rows [lmap group $groups {group_row $group [lsearch -all -inline -index 0 -exact $rows $group]}]
lappend table_rows [group_row total $rows]
puts "$report: shift mode at FF, in ps, as lowest to highest (median)"
puts "$report: skew is the capture clock less the launch clock, and the last column counts the pairs that\
    would be short of the $hold_margin ps hold margin without their cells"
foreach line [table {Group Pairs Cells "Named hold" Skew "Slack with cells" "Slack without" "Short without"} \
    $table_rows] {
    puts "$report: $line"
}
puts "$report: PASS"
