# Setup paths by class

source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../tools/report.tcl
set report path_classes

proc fail {message} {
    puts "path_classes: FAIL, $message"
    exit 1
}

# Read the database
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "detail_place"}]
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
    fail "$database is missing"
}
set out_file [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "$build_dir/$stage/path_classes.txt"}]
puts "path_classes: reading the $stage database at [lindex $corners 0]"
read_db $database
set_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Clocks are propagated once the tree stands
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan_swap global_place scan_stitch detail_place}}]

# Name the class of a path by its ends
proc path_class {start end start_clock end_clock} {
    if {[regexp {^(in_|obs_in|csr_)} $start]} {
        return "input ports"
    }
    if {[regexp {^out_band} $end]} {
        return "band output ports"
    }
    if {[regexp {^scan_out} $end]} {
        return "scan outputs, functional"
    }
    if {[regexp {^obs_out} $end]} {
        return "capture bus"
    }
    if {$start_clock ne $end_clock} {
        return "register-port crossings"
    }
    if {[regexp {^u_csr_bank} $end] && [regexp {^u_band} $start]} {
        return "sums to SAT flags"
    }
    if {[regexp {u_gain_table\.u_memory\.u_macro/} $end]} {
        return "table index to macro address"
    }
    if {[regexp {u_gain_table\.u_memory\.u_macro/} $start]} {
        return "table read to interpolation"
    }
    if {[regexp {u_gain_table\.} $end]} {
        return "interpolation"
    }
    if {[regexp {u_align_delay\.} $end] || [regexp {u_align_delay\.} $start]} {
        return "alignment"
    }
    if {[regexp {u_envelope\.} $end]} {
        return "envelope loop"
    }
    if {[regexp {u_table_index\.} $end]} {
        return "table index"
    }
    if {[regexp {u_magnitude\.} $end]} {
        return "CORDIC stages"
    }
    if {[regexp {u_kernel\.} $end]} {
        return "kernel multiply, sum, saturation"
    }
    if {[regexp {u_basis\.} $end]} {
        return "basis terms"
    }
    if {[regexp {^u_band} $end]} {
        return "band input and delay lines"
    }
    if {[regexp {^u_capture_pipe} $end]} {
        return "capture bus"
    }
    if {[regexp {^u_csr} $end]} {
        return "register bank and port"
    }
    return "other"
}

# Collect every endpoint's worst setup path in a mode
proc collect {mode sdc} {
    global classes
    read_mode $mode $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set limit 200000
    set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 1e6]
    if {[llength $paths] >= $limit} {
        fail "more than $limit endpoints in $mode mode"
    }
    if {![llength $paths]} {
        fail "no timed endpoint in $mode mode"
    }
    puts "path_classes: $mode mode, [llength $paths] endpoints"
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set start_clock [get_name [get_property $path startpoint_clock]]
        set end_clock [get_name [get_property $path endpoint_clock]]
        set class [expr {$mode eq "shift" ? "shift mode" : [path_class $start $end $start_clock $end_clock]}]
        dict lappend classes $class [list $slack $start $end]
    }
}
set classes {}
collect func [file dirname $::env(SDC_FILE)]/func.sdc
collect shift [file dirname $::env(SDC_FILE)]/shift.sdc

# Write one line a class, worst first, and its three worst paths
set lines {}
lappend lines [format "%-34s %9s %9s %9s %9s" class endpoints "< 0" "< 25 ps" "worst ps"]
set details {}
foreach class [dict keys $classes] {
    set rows [lsort -real -index 0 [dict get $classes $class]]
    set failing 0
    set near 0
    foreach row $rows {
        if {[lindex $row 0] < 0} {incr failing}
        if {[lindex $row 0] < 25} {incr near}
    }
    lappend lines [format "%-34s %9d %9d %9d %9.1f" $class [llength $rows] $failing $near [lindex $rows 0 0]]
    lappend details "$class"
    foreach row [lrange $rows 0 2] {
        lappend details [format "  %8.1f  %s -> %s" {*}$row]
    }
}
set output [open $out_file w]
puts $output "# Setup at [lindex $corners 0] by class, $stage database, placement-estimated wires"
puts $output [join $lines \n]
puts $output ""
puts $output [join $details \n]
close $output
puts [join $lines \n]
puts "path_classes: wrote $out_file"
puts "path_classes: PASS"
